# frontend: bench, coverage and mutant settings
