# ECO 1 of the 1.0625 GHz grade (GRADE=eco1, build/eco1)
#
# The ECO's RTL, reference model and bench are copies of rtl/ and tb/ with the patches in eco/
# applied; rtl/ and tb/ stay as released. Its layout is a metal-only change of the grade's routed
# database with its spare cells.

ECO_BUILD := build/eco1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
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

ifeq ($(GRADE),eco1)
# Synthesis of the patched copy, with the release's script and settings
$(SYNTH_DIR)/inputs.sha: $(ECO_BUILD)/src/applied
endif
