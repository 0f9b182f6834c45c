# synthesis, place and route, simulation and equivalence tools, and their command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

THREADS ?= 8

# liberty: SS corner, RVT first so that flops and clock cells stay RVT, SRAMs last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)

# liberty: FF corner for hold and the fast-corner reports, the SRAMs' typical view in both corners
FF_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)

SYNTH_ENV = SYNTH_SOURCES="$(RTL_FILES)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS)

# synthesis
define run_synth
	mkdir -p $(1)
	@$(SYNTH_ENV) SYNTH_OUT=$(1) $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|wns|tns" $(1)/synth.log || true
endef

define run_cell_count
	mkdir -p $(1)
	@$(SYNTH_ENV) SYNTH_COUNT=1 $(SYNTH_TOOL) tools/synth.tcl > $(1)/count.log 2>&1 || { tail -20 $(1)/count.log; exit 1; }
endef

# the router's own settings for the stages from the clock trees on
export PNR_SETTINGS := tools/pnr_settings.tcl

# placement's setup repair sizes only cells on failing paths, with the router's own option
export PLACE_REPAIR_OPTIONS := -few_cells

# layout steps: $(1) script, $(2) log
define run_pnr
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence of the globally placed netlist against the RTL, with scan held off
EQUIV_CLOCKS := core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk
EQUIV_RESETS := core_rst_n cfg_rst_n rx_rst_a_n rx_rst_b_n rx_rst_i_n tx_rst_n
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/ref/ref.v --findings $(1)/ref/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/net/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(SS_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "reset: {$(subst |, ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(EQUIV_RESETS),$(reset):|0)))}"; \
	  echo "reset_cycles: 4"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/ref/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "hints: ['$(realpath $(BUILD)/synth/stages)']"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
comma := ,
