# Four-state reset check

.PHONY: fourstate

# Simulate power-up and each reset alone with unknown initial state
fourstate:
	tests/fourstate/run.sh rtl build/fourstate
