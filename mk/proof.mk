# Formal checks of RTL changes

.PHONY: proof-rowbus proof-rowbus-selftest

# The row mux's clock gate on the ready registers against the gate on the take (DR80)
proof-rowbus:
	scripts/rowbus_gate_proof.sh

proof-rowbus-selftest:
	scripts/rowbus_gate_proof.sh --selftest
