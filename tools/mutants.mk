# Proofs of equivalent mutants

.PHONY: mutant-proof-waiting

# Prove the load_valid mutant of the waiting queue equal to the issue schedule
mutant-proof-waiting:
	WORK=$(or $(BUILD),build)/equiv/waiting tools/eqcheck/waiting_proof.sh
