# Protocol models

model:
	./run.sh model

mutants:
	./run.sh mutants

.PHONY: model mutants
