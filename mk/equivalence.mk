# Formal equivalence of the slice with release 1.2, results in build/equivalence

.PHONY: equivalence

equivalence:
	bash tests/equivalence/run.sh
