c275bac4ea3e430fad4922592dba796405441549fdad2054f5ebd18e4e5409fa  final.def
c9c9279a341114e2ad3edfa093c6dddc20a354f41b4712241faa3849674b0914  final.v
