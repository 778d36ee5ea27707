MODEL_BUILD ?= build/models

.PHONY: model model-test model-throughput

model:
	sh model/run_models.sh $(MODEL_BUILD)

model-test:
	python3 -m pytest -q model/test_reference.py

model-throughput:
	mkdir -p $(MODEL_BUILD)
	python3 model/sf_throughput.py --rules rtl specification >$(MODEL_BUILD)/throughput.txt
	cat $(MODEL_BUILD)/throughput.txt
