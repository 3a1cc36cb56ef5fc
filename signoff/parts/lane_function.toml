# lane: bench, coverage and mutant settings
