# Formal proofs of retimed logic

.PHONY: formal

formal:
	bash tests/formal/run.sh $(BUILD)/formal
