# ratline: bench, coverage and mutant settings
