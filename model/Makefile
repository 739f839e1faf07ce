# ============================================================================
# Makefile
# Gather cycle model and link protocol models
# ============================================================================

SHELL     := /bin/bash
BUILD_DIR ?= $(CURDIR)/../build/model
CXX       ?= g++
CXXFLAGS  ?= -O2 -std=c++17 -Wall -Wextra -pthread
PACKAGE   := $(CURDIR)/../rtl/vxb_pkg.sv
PAIR      := $(CURDIR)/../rtl/vxb_lane_pair.sv
SEEDS     ?= 50

GATHER_MODEL := $(BUILD_DIR)/gather_model

.PHONY: rate faults clean

$(GATHER_MODEL): gather_model.cpp
	mkdir -p $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Rate, latency and stage depths
# ----------------------------------------------------------------------------

# Depths come from the RTL, so the report follows the package
rate: $(GATHER_MODEL)
	@req=$$(sed -n 's/.*localparam int REQ_STAGE_DEPTH *= *\([0-9]*\);.*/\1/p' $(PACKAGE)); \
	rsp=$$(sed -n 's/.*localparam int RSP_STAGE_DEPTH *= *\([0-9]*\);.*/\1/p' $(PACKAGE)); \
	word=$$(sed -n 's/.*localparam int WORD_FIFO_DEPTH *= *\([0-9]*\);.*/\1/p' $(PACKAGE)); \
	queue=$$(sed -n 's/.*parameter int REQUEST_QUEUE_DEPTH *= *\([0-9]*\).*/\1/p' $(PAIR)); \
	if [ -z "$$req" ] || [ -z "$$rsp" ] || [ -z "$$word" ] || [ -z "$$queue" ]; then \
	  echo "rate: stage depths not found in the RTL"; exit 1; fi; \
	depths="--queue $$queue --req $$req --rsp $$rsp --word $$word"; \
	echo "RTL depths: $$depths" | tee $(BUILD_DIR)/rate.txt; echo | tee -a $(BUILD_DIR)/rate.txt; \
	status=0; \
	$(GATHER_MODEL) latency $$depths                 | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) identity $$depths                | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) rate $$depths --seeds $(SEEDS)   | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) blocking $$depths --seeds $(SEEDS) | tee -a $(BUILD_DIR)/rate.txt; \
	$(GATHER_MODEL) sweep --queue $$queue --seeds $(SEEDS) | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) grid --queue $$queue --word $$word --seeds 25 | tee -a $(BUILD_DIR)/rate.txt; \
	echo "report: $(BUILD_DIR)/rate.txt"; \
	exit $$status

# The model's own checks must reject a lost and a misplaced element
faults: $(GATHER_MODEL)
	@for fault in drop placement; do \
	  if $(GATHER_MODEL) single --fault $$fault > $(BUILD_DIR)/fault_$$fault.txt; then \
	    echo "faults: $$fault was not detected"; exit 1; \
	  fi; \
	  echo "faults: $$fault detected: $$(cat $(BUILD_DIR)/fault_$$fault.txt)"; \
	done

clean:
	rm -rf $(BUILD_DIR)
