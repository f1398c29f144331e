RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/murphi
MODELS := lane_messages frame_end

.PHONY: all clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

# GENERATE AND COMPILE
$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads 4 --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# CHECK
# A model that runs past five minutes fails, as does any error or liveness trace.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || { grep -v "states explored" $(BUILD)/$*.log | tail -n 60; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "rules fired" $(BUILD)/$*.log | tail -n 1 | sed 's/^\s*/$*: /'
	touch $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
