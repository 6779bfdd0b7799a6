# ECO 1: the per-beam output mute, on the released layout
#
# The frozen design (rtl, model, tb) stays as released. make applies eco/beam_mute.patch to a copy under
# build/mute/src and synthesizes the copy with the same synthesis script, into build/mute/flow.

MUTE_DIR := $(BUILD)/mute
MUTE_SRC := $(MUTE_DIR)/src
MUTE_PATCH := eco/beam_mute.patch
MUTE_FLOW_DIR := $(MUTE_DIR)/flow
MUTE_STAGE_DIR := $(MUTE_FLOW_DIR)/lanes$(LANES)
MUTE_BASE := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.svh))

.PHONY: mute-src mute-synth

mute-src: $(MUTE_SRC)/stamp

# The copy is made again only when the patch or a frozen source changes in content
$(MUTE_SRC)/stamp: $(MUTE_PATCH) $(MUTE_BASE) FORCE
	@hash=$$(cat $(MUTE_PATCH) $(MUTE_BASE) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(MUTE_SRC) && mkdir -p $(MUTE_SRC) && cp -r rtl model tb $(MUTE_SRC)/ && \
	  patch -d $(MUTE_SRC) -p1 --no-backup-if-mismatch --forward -s < $(MUTE_PATCH) || { echo "mute: FAIL, $(MUTE_PATCH) does not apply"; rm -rf $(MUTE_SRC); exit 1; }; \
	  echo "$$hash" > $@; \
	  echo "mute: $(MUTE_PATCH) applied to a copy in $(MUTE_SRC)"; \
	fi

mute-synth: mute-src
	@$(MAKE) --no-print-directory synth FLOW_RTL_DIR=$(MUTE_SRC)/rtl FLOW_DIR=$(MUTE_FLOW_DIR)
