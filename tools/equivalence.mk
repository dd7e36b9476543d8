EQUIVALENCE := eqcheck
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBERTY := $(EQUIVALENCE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
space := $(subst x, ,x)
liberty_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIVALENCE_LIBERTY))))

.PHONY: equivalence

# The reference leaves out scan_out, which the RTL ties off and the stitched netlist drives from the chains.
$(EQUIVALENCE_INPUTS)/reference.v: $(STAMPS)/synth.sha tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(DESIGN) -G HEADER_CONTEXTS=$(HEADER_CONTEXTS) \
		$(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
		--findings $(EQUIVALENCE_INPUTS)/reference.findings -o $@ $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -5 $(EQUIVALENCE_DIR)/reference.log; exit 1; }

# Reads past the twelfth header context are x in the reference and any value in the netlist, so the job takes
# golden_x: dont_care. The check refuses inputs in its working folder and paths through a link, so it runs in the
# resolved folder with every input one level below.
equivalence: $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/netlist.v
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@LIBERTY@|$(liberty_list)|" \
		tools/equivalence_job.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	@cd "$$(realpath $(EQUIVALENCE_DIR))" && start=$$(date +%s) && \
		{ $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; } ; \
		grep -h 'Verdict' run.log || tail -5 run.log; \
		echo "equivalence: exit $$status in $$(( $$(date +%s) - start )) s"; \
		exit $$status
