PYTHON ?= python3
MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model throughput tables

model: throughput tables

throughput:
	$(PYTHON) $(MODEL_DIR)bank_throughput.py

tables:
	$(PYTHON) $(MODEL_DIR)table_load.py
