BUILD ?= $(abspath ../build/models)
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16

MODELS = flow_messages flow_pipeline

# model:constant:value, each run must end in an error
FAULTS = \
  flow_messages:FAULT:1 \
  flow_messages:FAULT:2 \
  flow_messages:FAULT:3 \
  flow_messages:ORDER_EXEMPT_OVER_CLEAR:false \
  flow_messages:CLEAR_WAITS_FOR_DECISIONS:false \
  flow_pipeline:FAULT:1 \
  flow_pipeline:FAULT:2 \
  flow_pipeline:FAULT:3 \
  flow_pipeline:FAULT:4

.PHONY: model faults selftest trace clean

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "$$name"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "cover|states,|error" $(BUILD)/$$name.log | grep -v "thread"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "$$name failed (exit $$status), see $(BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

$(BUILD)/%: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

faults: | $(BUILD)
	@for fault in $(FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  variant=$(BUILD)/$${name}_$${constant}_$${value}; \
	  sed "s/^  $$constant: .*;/  $$constant: $$value;/" $$name.m > $$variant.m; \
	  if cmp -s $$name.m $$variant.m; then echo "$$fault: constant not found"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $$variant.c $$variant.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $$variant.log; then \
	    echo "$$fault: no error found (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$fault:"; \
	  grep -m1 -A2 "error trace for" $$variant.log | tail -1; \
	  grep -E "fired\.$$" $$variant.log | grep -v Startstate | sed 's/^/    /'; \
	done

selftest:
	python3 efd_model.py selftest

trace:
	python3 efd_model.py trace

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
	rm -f $(BUILD)/*_FAULT_* $(BUILD)/*_ORDER_* $(BUILD)/*_CLEAR_*
