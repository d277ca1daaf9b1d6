# Protocol models

.PHONY: model

model:
	bash formal/run_models.sh
