# ============================================================================
# Makefile
# Gather cycle model and link protocol models
# ============================================================================

SHELL         := /bin/bash
BUILD_DIR     ?= $(CURDIR)/../build/model
CXX           ?= g++
CXXFLAGS      ?= -O2 -std=c++17 -Wall -Wextra -pthread
PACKAGE       := $(CURDIR)/../rtl/vxb_pkg.sv
PAIR          := $(CURDIR)/../rtl/vxb_lane_pair.sv
SEEDS         ?= 50
THREADS       ?= 4
GATHERS       ?= 8
MIXED_STREAMS ?= 400

# The stream rate is stated at 8 queue entries; the built depth is run too
STATED_QUEUE := 8

GATHER_MODEL := $(BUILD_DIR)/gather_model

.PHONY: rate stream faults murphi murphi-faults clean

$(GATHER_MODEL): gather_model.cpp
	mkdir -p $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Rate, latency and stage depths
# ----------------------------------------------------------------------------

# Depths come from the RTL, so the report follows the package
rtl_depths = req=$$(sed -n 's/.*localparam int REQ_STAGE_DEPTH *= *\([0-9]*\);.*/\1/p' $(PACKAGE)); \
	rsp=$$(sed -n 's/.*localparam int RSP_STAGE_DEPTH *= *\([0-9]*\);.*/\1/p' $(PACKAGE)); \
	word=$$(sed -n 's/.*localparam int WORD_FIFO_DEPTH *= *\([0-9]*\);.*/\1/p' $(PACKAGE)); \
	queue=$$(sed -n 's/.*parameter int REQUEST_QUEUE_DEPTH *= *\([0-9]*\).*/\1/p' $(PAIR)); \
	if [ -z "$$req" ] || [ -z "$$rsp" ] || [ -z "$$word" ] || [ -z "$$queue" ]; then \
	  echo "$(1): stage depths not found in the RTL"; exit 1; fi

rate: $(GATHER_MODEL)
	@$(call rtl_depths,rate); \
	depths="--queue $$queue --req $$req --rsp $$rsp --word $$word"; \
	echo "RTL depths: $$depths" | tee $(BUILD_DIR)/rate.txt; echo | tee -a $(BUILD_DIR)/rate.txt; \
	status=0; \
	$(GATHER_MODEL) latency $$depths                 | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) identity $$depths                | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) rate $$depths --seeds $(SEEDS)   | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) registers $$depths --seeds $(SEEDS) --threads $(THREADS) | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) blocking $$depths --seeds $(SEEDS) | tee -a $(BUILD_DIR)/rate.txt; \
	$(GATHER_MODEL) sweep --queue $$queue --seeds $(SEEDS) | tee -a $(BUILD_DIR)/rate.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) grid --queue $$queue --word $$word --seeds 25 | tee -a $(BUILD_DIR)/rate.txt; \
	echo "report: $(BUILD_DIR)/rate.txt"; \
	exit $$status

# ----------------------------------------------------------------------------
# Streams of back-to-back gathers
# ----------------------------------------------------------------------------

stream: $(GATHER_MODEL)
	@$(call rtl_depths,stream); \
	stages="--req $$req --rsp $$rsp --word $$word"; \
	report=$(BUILD_DIR)/stream.txt; \
	echo "RTL depths: --queue $$queue $$stages" | tee $$report; echo | tee -a $$report; \
	status=0; \
	$(GATHER_MODEL) stream-identity --queue $$queue $$stages --gathers $(GATHERS) | tee -a $$report; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	for depth in $$(printf '%s\n' $(STATED_QUEUE) $$queue | sort -nu); do \
	  $(GATHER_MODEL) stream --queue $$depth $$stages --gathers $(GATHERS) --seeds $(SEEDS) --threads $(THREADS) | tee -a $$report; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	$(GATHER_MODEL) hazard --queue $$queue $$stages | tee -a $$report; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(GATHER_MODEL) mixed --queue $$queue $$stages --seeds $(MIXED_STREAMS) | tee -a $$report; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "report: $$report"; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks of the model itself
# ----------------------------------------------------------------------------

# A lost and a misplaced element must be rejected, and so must streams
# without the entry gate
faults: $(GATHER_MODEL)
	@for fault in drop placement; do \
	  if $(GATHER_MODEL) single --fault $$fault > $(BUILD_DIR)/fault_$$fault.txt; then \
	    echo "faults: $$fault was not detected"; exit 1; \
	  fi; \
	  echo "faults: $$fault detected: $$(cat $(BUILD_DIR)/fault_$$fault.txt)"; \
	done; \
	$(call rtl_depths,faults); \
	depths="--queue $$queue --req $$req --rsp $$rsp --word $$word"; \
	if ! $(GATHER_MODEL) hazard $$depths > $(BUILD_DIR)/hazard.txt; then \
	  echo "faults: the hazard case fails without a fault: $$(cat $(BUILD_DIR)/hazard.txt)"; exit 1; \
	fi; \
	if $(GATHER_MODEL) hazard $$depths --fault gate > $(BUILD_DIR)/fault_gate.txt; then \
	  echo "faults: gate was not detected"; exit 1; \
	fi; \
	echo "faults: gate detected: $$(tail -1 $(BUILD_DIR)/fault_gate.txt)"; \
	if $(GATHER_MODEL) mixed $$depths --seeds $(MIXED_STREAMS) --fault gate > $(BUILD_DIR)/fault_gate_mixed.txt; then \
	  echo "faults: gate was not detected in mixed streams"; exit 1; \
	fi; \
	echo "faults: gate detected in mixed streams: $$(tail -1 $(BUILD_DIR)/fault_gate_mixed.txt)"

# ----------------------------------------------------------------------------
# Link protocol models
# ----------------------------------------------------------------------------

RUMUR          ?= rumur
MURPHI_CC      ?= gcc
MURPHI_DIR     := $(BUILD_DIR)/murphi
MURPHI_LIMIT   ?= 300
MURPHI_THREADS ?= 4
MURPHI_JOBS    ?= 4
MUTANTS        ?=
MODELS         := link_messages link_pipeline
RUNS           := $(foreach model,$(MODELS),$(model) $(model)_serial)

# The serial run of a model takes reshuffles and one command at a time
SERIAL_EDIT := -e 's/^\(  RESHUFFLES *: \)false;/\1true;/' -e 's/^\(  OVERLAP *: \)true;/\1false;/'

# First error of a verifier log: an error trace, a violated liveness property
# or a cover that was not hit
murphi_reason = sed -n -e '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q;}' \
  -e '/liveness property .* violated/{s/^[[:space:]]*//;s/:$$//;p;q;}' \
  -e '/cover .* not hit/{s/^[[:space:]]*//;p;q;}' $(1)

$(MURPHI_DIR)/%_serial.m: %.m
	mkdir -p $(MURPHI_DIR)
	sed $(SERIAL_EDIT) $< > $@
	grep -q '^  OVERLAP *: false;' $@ && grep -q '^  RESHUFFLES *: true;' $@

$(MURPHI_DIR)/%.m: %.m
	mkdir -p $(MURPHI_DIR)
	cp $< $@

$(MURPHI_DIR)/%: $(MURPHI_DIR)/%.m
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --output $@.c $<
	$(MURPHI_CC) -O2 -mcx16 -o $@ $@.c -lpthread

.PRECIOUS: $(MURPHI_DIR)/%.m

# A time-out, an error, a missed cover or a missing verdict fails
murphi: $(addprefix $(MURPHI_DIR)/,$(RUNS))
	@status=0; \
	for model in $(RUNS); do \
	  start=$$(date +%s); \
	  timeout $(MURPHI_LIMIT) $(MURPHI_DIR)/$$model > $(MURPHI_DIR)/$$model.txt 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_DIR)/$$model.txt | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MURPHI_DIR)/$$model.txt; then \
	    echo "murphi: $$model passed: $$states, $$seconds s"; \
	  else \
	    echo "murphi: $$model FAILED (exit $$code, $$seconds s): see $(MURPHI_DIR)/$$model.txt"; \
	    $(call murphi_reason,$(MURPHI_DIR)/$$model.txt); \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each mutant must be rejected; an edit that does not apply fails too. A
# mutant of a reshuffle rule is taken from the serial run of its model, and
# MUTANTS, when given, names the mutants to run. The
# verifiers are built in parallel and run one at a time on all threads,
# because an error deep in the search takes as long as a full run.
murphi-faults:
	@mkdir -p $(MURPHI_DIR)/faults; \
	dir=$(MURPHI_DIR)/faults; \
	rm -f $$dir/*.verdict; \
	build() { \
	  name=$$1; model=$$2; edit=$$3; run=$$4; \
	  if [ "$$run" = serial ]; then sed $(SERIAL_EDIT) $$model.m > $$dir/$$name.base.m; else cp $$model.m $$dir/$$name.base.m; fi; \
	  sed "$$edit" $$dir/$$name.base.m > $$dir/$$name.m; \
	  if cmp -s $$dir/$$name.base.m $$dir/$$name.m; then echo "murphi-faults: $$name did not apply" > $$dir/$$name.verdict; return; fi; \
	  if ! { $(RUMUR) --quiet --threads $(MURPHI_THREADS) --output $$dir/$$name.c $$dir/$$name.m && \
	         $(MURPHI_CC) -O2 -mcx16 -o $$dir/$$name $$dir/$$name.c -lpthread; }; then \
	    echo "murphi-faults: $$name did not build" > $$dir/$$name.verdict; fi; \
	}; \
	names=""; \
	launch() { \
	  if [ -n "$(MUTANTS)" ] && ! echo " $(MUTANTS) " | grep -q " $$1 "; then return; fi; \
	  names="$$names $$1"; \
	  while [ $$(jobs -rp | wc -l) -ge $(MURPHI_JOBS) ]; do sleep 2; done; \
	  build "$$@" & \
	}; \
	launch no_peer_rule link_messages 's/^  PEER_RULE      : true;/  PEER_RULE      : false;/'; \
	launch no_queue_credit link_messages 's/^  queue_credit\[owner\] := queue_credit\[owner\] - 1;//'; \
	launch no_buffer_write link_pipeline 's/^        top.buffer\[d\]\[word\]\[top.buffer_write\[d\].slot\] := top.buffer_write\[d\].value;//'; \
	launch credits_before_alive link_pipeline 's/if p\[l\].queue_init > 0 & top_alive_in & /if p[l].queue_init > 0 \& /'; \
	launch chunk_resent link_messages 's/^    lane\[l\].chunk := lane\[l\].chunk + 1;//' serial; \
	launch chunk_skipped link_messages 's/lane\[l\].chunk < CHUNKS \&/lane[l].chunk < CHUNKS - 1 \&/' serial; \
	launch source_at_new_width link_messages 's/unit_position(old_width(grow), j)/unit_position(new_width(grow), j)/g' serial; \
	launch drain_own_buffer link_messages 's/!top_reset \& draining\[d\] \& /!top_reset \& (draining[d] | chunk_count[d] = CHUNKS) \& /' serial; \
	launch chunks_short link_messages 's/lane\[l\].chunk < CHUNKS \&/lane[l].chunk < CHUNKS - 1 \&/; s/chunk_count\[l\] = CHUNKS endforall/chunk_count[l] = CHUNKS - 1 endforall/' serial; \
	launch chunk_not_written link_pipeline 's/^        top.buffer\[d\]\[chunk_write\[d\].word\]\[chunk_write\[d\].slot\] := chunk_write\[d\].value;//' serial; \
	launch drain_before_full link_pipeline 's/c.chunk_count\[l\] = CHUNKS endforall/c.chunk_count[l] = CHUNKS - 1 endforall/' serial; \
	launch chunk_takes_credit link_pipeline 's/^          chunk_write\[d\] := cand_rsp\[winner\];/&\n          top.word_credit[d] := c.word_credit[d] - 1;/' serial; \
	launch drain_reversed link_pipeline 's/top.drain_fetch\[d\].number := c.drain_word\[d\];/top.drain_fetch[d].number := WORDS - 1 - c.drain_word[d];/' serial; \
	launch drain_kept_by_reset link_pipeline 's/^    top.draining\[l\] := false;/    if isundefined(top.draining[l]) then top.draining[l] := false; end;/' serial; \
	launch gate_dropped link_messages 's/^  return word_complete(lane\[l\].slot\[1 - g\], word);/  return true;/'; \
	launch gate_word_behind link_messages 's/^  return word_complete(lane\[l\].slot\[1 - g\], word);/  if word = 0 then return true; end; return word_complete(lane[l].slot[1 - g], word - 1);/'; \
	launch owner_ignores_gen link_messages 's/^    g := r.gen;/    g := lane[o].oldest;/'; \
	launch destination_ignores_gen link_messages 's/^    g := m.gen;/    g := lane[d].oldest;/'; \
	launch completion_out_of_order link_messages 's/!top_reset \& e < entries \& e = 0 \&/!top_reset \& e < entries \&/'; \
	launch gen_kept_by_reset link_messages 's/^  pair_gen := 0;/  if isundefined(pair_gen) then pair_gen := 0; end;/'; \
	launch pipeline_gate_dropped link_pipeline 's/^  return word_complete(running, word);/  return true;/'; \
	launch pipeline_gate_word_behind link_pipeline 's/^  return word_complete(running, word);/  if word = 0 then return true; end; return word_complete(running, word - 1);/'; \
	launch pipeline_owner_ignores_gen link_pipeline 's/^        g := p\[l\].queue\[grant\].gen;/        g := p[l].oldest;/'; \
	launch pipeline_destination_ignores_gen link_pipeline 's/^        g := p\[l\].words\[0\].gen;/        g := p[l].oldest;/'; \
	launch done_out_of_order link_pipeline 's/^      g := lane\[l\].oldest;/      g := lane[l].oldest; if lane[l].slot[1 - g].active then g := 1 - g; end;/'; \
	wait; \
	status=0; \
	for name in $$names; do \
	  if [ ! -f $$dir/$$name.verdict ]; then \
	    timeout $(MURPHI_LIMIT) $$dir/$$name > $$dir/$$name.txt 2>&1; code=$$?; \
	    if [ $$code -eq 1 ] && grep -q 'error(s) found' $$dir/$$name.txt; then \
	      echo "murphi-faults: $$name rejected: $$($(call murphi_reason,$$dir/$$name.txt))" > $$dir/$$name.verdict; \
	    else \
	      echo "murphi-faults: $$name NOT rejected (exit $$code)" > $$dir/$$name.verdict; \
	    fi; \
	  fi; \
	  cat $$dir/$$name.verdict; \
	done; \
	for name in $$names; do \
	  if grep -q -v ' rejected: ' $$dir/$$name.verdict; then status=1; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
