# ECO 1 of the 1.0625 GHz grade (GRADE=eco1, build/eco1)
#
# The ECO's RTL, reference model and bench are copies of rtl/ and tb/ with the patches in eco/
# applied; rtl/ and tb/ stay without it. Its layout is made anew from that RTL in the released
# outline, with the same flow as the grade.

# The compact derivative (GRADE=compact) takes the same patches into its own build folder, and
# eco/compact_tb.patch on top of them for its bench
ifeq ($(GRADE),compact)
ECO_BUILD := build/compact
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/compact_tb.patch)
else ifeq ($(GRADE),st256)
# The derivative with 256x256 staging macros takes the compact derivative's patches, then its own:
# the staging store's macro organization (eco/st256_rtl.patch) and the bench's stuck staging bit
# in the wider macro (eco/st256_tb.patch)
ECO_BUILD := build/st256
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/compact_tb.patch eco/st256_rtl.patch eco/st256_tb.patch
else
ECO_BUILD := build/eco1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
endif
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv))

.PHONY: eco-src eco-design eco-bench

# Copies with the patches applied, remade when a source or a patch changes
$(ECO_BUILD)/src/applied.sha: flow-stamps
	$(call content_stamp,$(ECO_ORIGINALS) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_BUILD)/src/applied: $(ECO_BUILD)/src/applied.sha
	@rm -rf $(@D)/rtl $(@D)/tb
	@mkdir -p $(@D)/tb
	@cp -r rtl $(@D)/rtl
	@cp -r tb/*.sv tb/*.f tb/models $(@D)/tb/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch > $(@D)"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(@D) < $$patch > /dev/null \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_BUILD)/src/applied

# The ECO's design description, as its generator writes it from design.json
designs/rsb_eco1.json: design.json scripts/eco_design.py
	scripts/eco_design.py --eco eco1 --out $@

eco-design:
	scripts/eco_design.py --eco eco1 --out designs/rsb_eco1.json --check

# The patched bench on the patched RTL (sign-off's lock, design and bench checks)
eco-bench: $(ECO_BUILD)/src/applied
	signoff run signoff/rsb_eco1.toml --only lock,design,bench --out $(ECO_BUILD)/signoff-bench

# The ECO's layout from any grade's command line: the patched RTL's synthesis, then the layout
.PHONY: eco
eco:
	$(MAKE) --no-print-directory GRADE=eco1 synth gds

ifneq ($(filter eco1 compact st256,$(GRADE)),)
# Synthesis of the patched copy, with the release's script and settings
$(SYNTH_DIR)/inputs.sha: $(ECO_BUILD)/src/applied
endif

# The patched copies come from the applied patches
$(ECO_BUILD)/src/rtl/%.sv: $(ECO_BUILD)/src/applied ;
$(ECO_BUILD)/src/tb/%.sv: $(ECO_BUILD)/src/applied ;
