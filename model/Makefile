PYTHON ?= python3
MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model throughput tables tables-2way

model: throughput tables tables-2way

throughput:
	$(PYTHON) $(MODEL_DIR)bank_throughput.py

tables:
	$(PYTHON) $(MODEL_DIR)table_load.py

# the MAC-VRF table does not depend on the ways, so only the adjacency table is filled again
tables-2way:
	$(PYTHON) $(MODEL_DIR)table_load.py --ways 2 --fills 1000 --percentiles --adjacency-only
