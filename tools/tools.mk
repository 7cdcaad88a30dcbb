# ------------------------------------------------------------------------------
# tools.mk   Tool invocations for synthesis, layout and equivalence
# ------------------------------------------------------------------------------

# Synthesis: gatesyn, slow corner, by the script in this folder
SYNTH_VERSION  = gatesyn --version
SYNTH_RUN      = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_SUMMARY  = grep -E "FLOW-040"

# Layout: laypnr runs the flow's OpenROAD scripts, with the tool's own
# options of the layout steps in laypnr_steps.tcl. The sessions whose
# figures are held against the sign-off's (the ECO and its setup guard, the
# hand-off views, the layout checks and counts) first take the tool's own
# settings in laypnr_setup.tcl. flow/settings.tcl sources both.
PNR_VERSION     = laypnr --version
PNR_STEPS       = tools/laypnr_steps.tcl
PNR_RUN         = PNR_TOOL_STEPS=$(PNR_STEPS) laypnr -exit
PNR_SIGNOFF_SETUP = tools/laypnr_setup.tcl
PNR_SIGNOFF_RUN = PNR_TOOL_STEPS=$(PNR_STEPS) PNR_TOOL_SETUP=$(PNR_SIGNOFF_SETUP) laypnr -exit
PDN_SUMMARY    = grep -E "PSM-0040"

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist
EQ_VERSION     = eqcheck --version
EQ_REFERENCE   = gatesyn ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) --threads $(THREADS)
EQ_RUN         = eqcheck --config
EQ_JOB         = tools/eqcheck_job.sh

# Simulation: poppy, four-state, for the testbench include. Every run takes
# the configuration's defines, which a failing case can replace in SIM_DEFINES.
SIM_VERSION    = poppy --version
SIM_DEFINES    = $(RTL_DEFINES)
SIM_RUN        = poppy sim -f $(1) -I $(2) $(addprefix -D ,$(SIM_DEFINES)) --timescale 1ns/1ps --top $(3) --seed $(4) --cache $(5)

# Gate-level simulation: a netlist with the kit's cell models, no timing
SIM_GATE_RUN   = $(call SIM_RUN,$(1),$(2),$(3),$(4),$(5)) -nospecify --threads $(6)

# Slow-corner Liberty for the reference and the proof, macros last
EQ_LIB_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS        = $(foreach vt,L R SL,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(foreach group,SIMPLE AO OA,$(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz)) \
                 $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)
