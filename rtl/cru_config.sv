// Core half of the configuration bridge, with the configuration registers, event
// counters, initialization sweep and datapath reset. A request toggled by the fabric
// side is accepted when this end is idle, and its address, direction and data are
// copied into core registers in that cycle, so that the access runs from the copy.
// Register accesses complete in the next cycle and index commands when the index
// port acknowledges, and the acknowledge toggle returns with the response held.
// The bridge sees the core and fabric resets through one flop each, so that the
// acknowledge, the response and the request copy all take a reset on the same edge.
module cru_config #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               core_rst,
  input  logic               fabric_rst,
  input  logic               scan_en,

  // bridge
  input  logic               bridge_request,
  input  logic               bridge_write,
  input  logic [9:0]         bridge_address,
  input  logic [31:0]        bridge_wdata,
  output logic               bridge_acknowledge,
  output logic               bridge_error,
  output logic [31:0]        bridge_rdata,
  output logic               bridge_ready,
  output logic               core_in_reset,

  // BIST lock
  input  logic               bist_start,
  input  logic               bist_active,

  // datapath control
  output logic               rst,
  output logic               sweep_active,
  output logic [10:0]        sweep_addr,
  output logic               port_enable,

  // configuration
  output logic [4:0]         cfg_depth_shift,
  output logic [3:0]         cfg_release_units,
  output logic [23:0]        cfg_init_rate,
  output logic [23:0]        cfg_init_inverse,
  output logic [23:0]        cfg_max_rate,
  output logic [23:0]        cfg_max_inverse,
  output logic [23:0]        cfg_floor_rate,
  output logic [23:0]        cfg_floor_inverse,
  output logic [23:0]        cfg_recovery_step,
  output logic [15:0]        cfg_recovery_period,

  // factor table port
  output logic               cfg_factor_we,
  output logic [3:0]         cfg_factor_index,
  output logic [31:0]        cfg_factor_wdata,
  input  logic [31:0]        cfg_factor_rdata,

  // index port
  output logic               cfg_index_req,
  output logic               cfg_index_we,
  output logic [8:0]         cfg_index_addr,
  output logic [127:0]       cfg_index_wdata,
  input  logic               cfg_index_ack,
  input  logic [127:0]       cfg_index_rdata,

  // events
  input  logic               ev_notification,
  input  logic               ev_enqueue,
  input  logic               ev_no_match,
  input  logic               ev_chain_error,
  input  logic               ev_rate_update,
  input  logic               ev_release,
  input  logic [LANES-1:0]   ev_floor_hit
);

  import cru_pkg::*;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_DEPTH_SHIFT = 10'd2;
  localparam logic [9:0] ADDRESS_RELEASE_UNITS = 10'd3;
  localparam logic [9:0] ADDRESS_INIT_RATE = 10'd4;
  localparam logic [9:0] ADDRESS_INIT_INVERSE = 10'd5;
  localparam logic [9:0] ADDRESS_MAX_RATE = 10'd6;
  localparam logic [9:0] ADDRESS_MAX_INVERSE = 10'd7;
  localparam logic [9:0] ADDRESS_FLOOR_RATE = 10'd8;
  localparam logic [9:0] ADDRESS_FLOOR_INVERSE = 10'd9;
  localparam logic [9:0] ADDRESS_RECOVERY_STEP = 10'd10;
  localparam logic [9:0] ADDRESS_RECOVERY_PERIOD = 10'd11;
  localparam logic [9:0] ADDRESS_EVENTS = 10'd12;
  localparam logic [9:0] ADDRESS_FACTOR = 10'b00_0001_????;
  localparam logic [9:0] ADDRESS_INDEX_ADDR = 10'd32;
  localparam logic [9:0] ADDRESS_INDEX_DATA = 10'd33;
  localparam logic [9:0] ADDRESS_INDEX_CMD = 10'd37;
  localparam logic [9:0] ADDRESS_COUNTER = 10'd48;
  localparam int COUNTERS = 7;

  localparam logic [31:0] COMMAND_INSTALL = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  logic request_sync;
  logic pending;
  logic accept;
  logic busy;
  logic execute;
  logic serve;
  logic register_write;
  logic launch;
  logic index_pending;
  logic index_done;
  logic finish;
  logic respond;
  logic response_error;
  logic mapped;
  logic [31:0] read_value;
  logic copy_clock;
  logic [9:0] copy_address;
  logic copy_write;
  logic [31:0] copy_wdata;
  logic index_clear;
  logic readback;
  logic [3:0] release_units;
  logic [31:0] index_data [4];
  logic [2:0] increment [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic [2:0] floor_hits;
  logic chain_error_seen;
  logic sweep_last;
  logic fabric_reset_seen;

  // The resets assert asynchronously. The bridge's registers that they do not
  // clear (the acknowledge, the response, the request copy, busy's set) take
  // them only through these flops.
  // core_in_reset is also the copy that STATUS reads.
  always_ff @(posedge clk) begin
    core_in_reset <= core_rst;
    fabric_reset_seen <= fabric_rst;
  end

  // request from the fabric side
  cru_sync u_request_sync (
    .clk(clk),
    .rst(fabric_reset_seen),
    .d(bridge_request),
    .q(request_sync)
  );

  assign pending = request_sync != bridge_acknowledge;
  assign accept = pending && !busy && !core_in_reset && !fabric_reset_seen;

  // request copy
  cru_clock_gate u_copy_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_address <= bridge_address;
    copy_write <= bridge_write;
    copy_wdata <= bridge_wdata;
  end

  // access from the copy
  assign execute = busy && !index_pending;
  assign serve = execute && port_enable && !core_in_reset;
  assign register_write = serve && copy_write && mapped;
  assign launch = register_write && copy_address == ADDRESS_INDEX_CMD && (copy_wdata == COMMAND_INSTALL || copy_wdata == COMMAND_READ);
  assign index_done = index_pending && (cfg_index_ack || bist_active);
  assign finish = (execute && !launch) || index_done;
  assign response_error = (execute && !serve) || (execute && !mapped) || (index_pending && !cfg_index_ack);

  // A core reset answers a pending request with ERROR in the cycle after the bridge
  // sees it, so that a transfer in flight on the fabric side completes.
  assign respond = core_in_reset ? pending : finish;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      index_pending <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (launch) begin
        index_pending <= 1'b1;
      end else if (index_done) begin
        index_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      cfg_index_we <= copy_wdata == COMMAND_INSTALL;
    end
  end

  // The acknowledge copies the request instead of toggling, so an access that
  // finishes after a fabric reset leaves it at the cleared value.
  always_ff @(posedge clk) begin
    if (fabric_reset_seen) begin
      bridge_acknowledge <= 1'b0;
    end else if (respond) begin
      bridge_acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_reset_seen) begin
      bridge_ready <= 1'b0;
    end else if (!busy) begin
      bridge_ready <= 1'b1;
    end
  end

  // response
  cru_config_register #(
    .WIDTH(33)
  ) u_response (
    .clk(clk),
    .rst(1'b0),
    .scan_en(scan_en),
    .load(respond),
    .d({core_in_reset || response_error, read_value}),
    .q({bridge_error, bridge_rdata})
  );

  // register write strobes
  function automatic logic written(input logic [9:0] address);
    return register_write && copy_address == address;
  endfunction

  // configuration registers
  cru_config_register #(
    .WIDTH(5),
    .RESET_VALUE(DEFAULT_DEPTH_SHIFT)
  ) u_depth_shift (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_DEPTH_SHIFT)),
    .d(copy_wdata[4:0]),
    .q(cfg_depth_shift)
  );

  cru_config_register #(
    .WIDTH(4),
    .RESET_VALUE(DEFAULT_RELEASE_UNITS)
  ) u_release_units (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_RELEASE_UNITS)),
    .d(copy_wdata[3:0]),
    .q(release_units)
  );

  assign cfg_release_units = release_units == 4'd0 ? 4'd1 : release_units;

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_INIT_RATE)
  ) u_init_rate (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_INIT_RATE)),
    .d(copy_wdata[23:0]),
    .q(cfg_init_rate)
  );

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_INIT_INVERSE)
  ) u_init_inverse (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_INIT_INVERSE)),
    .d(copy_wdata[23:0]),
    .q(cfg_init_inverse)
  );

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_MAX_RATE)
  ) u_max_rate (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_MAX_RATE)),
    .d(copy_wdata[23:0]),
    .q(cfg_max_rate)
  );

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_MAX_INVERSE)
  ) u_max_inverse (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_MAX_INVERSE)),
    .d(copy_wdata[23:0]),
    .q(cfg_max_inverse)
  );

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_FLOOR_RATE)
  ) u_floor_rate (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_FLOOR_RATE)),
    .d(copy_wdata[23:0]),
    .q(cfg_floor_rate)
  );

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_FLOOR_INVERSE)
  ) u_floor_inverse (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_FLOOR_INVERSE)),
    .d(copy_wdata[23:0]),
    .q(cfg_floor_inverse)
  );

  cru_config_register #(
    .WIDTH(24),
    .RESET_VALUE(DEFAULT_RECOVERY_STEP)
  ) u_recovery_step (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_RECOVERY_STEP)),
    .d(copy_wdata[23:0]),
    .q(cfg_recovery_step)
  );

  cru_config_register #(
    .WIDTH(16),
    .RESET_VALUE(DEFAULT_RECOVERY_PERIOD)
  ) u_recovery_period (
    .clk(clk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .load(written(ADDRESS_RECOVERY_PERIOD)),
    .d(copy_wdata[15:0]),
    .q(cfg_recovery_period)
  );

  // factor table port
  assign cfg_factor_we = register_write && copy_address[9:4] == 6'd1;
  assign cfg_factor_index = copy_address[3:0];
  assign cfg_factor_wdata = copy_wdata;

  // The index registers take the fabric reset only once no index command is in
  // flight, because the command reads them until the index port acknowledges.
  assign index_clear = !bridge_ready && !index_pending;
  assign readback = index_pending && cfg_index_ack && !cfg_index_we;

  cru_config_register #(
    .WIDTH(9)
  ) u_index_addr (
    .clk(clk),
    .rst(index_clear),
    .scan_en(scan_en),
    .load(written(ADDRESS_INDEX_ADDR)),
    .d(copy_wdata[8:0]),
    .q(cfg_index_addr)
  );

  for (genvar word = 0; word < 4; word++) begin : gen_index_data
    cru_config_register #(
      .WIDTH(32)
    ) u_index_data (
      .clk(clk),
      .rst(index_clear),
      .scan_en(scan_en),
      .load(written(ADDRESS_INDEX_DATA + 10'(word)) || readback),
      .d(readback ? cfg_index_rdata[32*word+:32] : copy_wdata),
      .q(index_data[word])
    );

    assign cfg_index_wdata[32*word+:32] = index_data[word];
  end

  assign cfg_index_req = index_pending;

  // event counters
  always_comb begin
    floor_hits = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      floor_hits = floor_hits + 3'(ev_floor_hit[lane]);
    end
  end

  assign increment[0] = {2'd0, ev_notification};
  assign increment[1] = {2'd0, ev_no_match};
  assign increment[2] = {2'd0, ev_chain_error};
  assign increment[3] = {2'd0, ev_rate_update};
  assign increment[4] = {2'd0, ev_release};
  assign increment[5] = {2'd0, ev_enqueue};
  assign increment[6] = floor_hits;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
    cru_event_counter u_counter (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .clear(written(ADDRESS_COUNTER + 10'(counter))),
      .increment(increment[counter]),
      .count(count[counter])
    );
  end

  // A chain error in the cycle of a clearing write wins, so that none is lost. The
  // flop stays on the ungated clk, as in release 1.2, where the metal change built it
  // from a spare flop on an ungated leaf.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      chain_error_seen <= 1'b0;
    end else if (ev_chain_error) begin
      chain_error_seen <= 1'b1;
    end else if (written(ADDRESS_EVENTS) && copy_wdata[0]) begin
      chain_error_seen <= 1'b0;
    end
  end

  // read data
  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    casez (copy_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_DEPTH_SHIFT: read_value = {27'd0, cfg_depth_shift};
      ADDRESS_RELEASE_UNITS: read_value = {28'd0, release_units};
      ADDRESS_INIT_RATE: read_value = {8'd0, cfg_init_rate};
      ADDRESS_INIT_INVERSE: read_value = {8'd0, cfg_init_inverse};
      ADDRESS_MAX_RATE: read_value = {8'd0, cfg_max_rate};
      ADDRESS_MAX_INVERSE: read_value = {8'd0, cfg_max_inverse};
      ADDRESS_FLOOR_RATE: read_value = {8'd0, cfg_floor_rate};
      ADDRESS_FLOOR_INVERSE: read_value = {8'd0, cfg_floor_inverse};
      ADDRESS_RECOVERY_STEP: read_value = {8'd0, cfg_recovery_step};
      ADDRESS_RECOVERY_PERIOD: read_value = {16'd0, cfg_recovery_period};
      ADDRESS_EVENTS: read_value = {31'd0, chain_error_seen};
      ADDRESS_FACTOR: read_value = cfg_factor_rdata;
      ADDRESS_INDEX_ADDR: read_value = {23'd0, cfg_index_addr};
      ADDRESS_INDEX_DATA: read_value = index_data[0];
      ADDRESS_INDEX_DATA + 10'd1: read_value = index_data[1];
      ADDRESS_INDEX_DATA + 10'd2: read_value = index_data[2];
      ADDRESS_INDEX_DATA + 10'd3: read_value = index_data[3];
      ADDRESS_INDEX_CMD: read_value = 32'd0;
      ADDRESS_COUNTER: read_value = count[0];
      ADDRESS_COUNTER + 10'd1: read_value = count[1];
      ADDRESS_COUNTER + 10'd2: read_value = count[2];
      ADDRESS_COUNTER + 10'd3: read_value = count[3];
      ADDRESS_COUNTER + 10'd4: read_value = count[4];
      ADDRESS_COUNTER + 10'd5: read_value = count[5];
      ADDRESS_COUNTER + 10'd6: read_value = count[6];
      default: mapped = 1'b0;
    endcase
  end

  // initialization sweep and port enable
  assign sweep_last = sweep_addr == 11'(SWEEP_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_active <= 1'b1;
      sweep_addr <= 11'd0;
      port_enable <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 11'd1;
      end
      if (sweep_last) begin
        sweep_active <= 1'b0;
      end
      port_enable <= !bist_start && !bist_active && (!sweep_active || sweep_last);
    end
  end

  // datapath reset
  assign rst = core_rst || bist_active;

endmodule
