# Tool paths and command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# Kit libraries at the slow corner (SS, 0.63 V, 100 C). Cell libraries come first,
# since the first file read sets the time unit (ps); the SRAMs' files are in ns.
FLOW_HOME ?= /opt/orfs/flow
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
SS_CELL_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS = $(ASAP7_NLDM)/fakeram_256x64.lib \
  $(ASAP7_NLDM)/fakeram7_64x256.lib \
  $(ASAP7_NLDM)/fakeram7_128x64.lib

# The platform's bars, and DFFHQx4, which has no scan twin: flops then map to
# DFFHQN*, which the floorplan step swaps for SDFH*.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,BLACK_BOXES,RESETS)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_RESETS='$(6)' SYNTH_CELL_LIBS='$(SS_CELL_LIBS)' \
  SYNTH_MACRO_LIBS='$(SRAM_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synthesis.tcl

SYNTHESIS_VERSION = $(GATESYN) --version

# $(call lint,TOP,RTL_FILES,TRUSTED_FILES)
lint = $(GATESYN) lint --rules chip --empty-blackboxes --top $(1) $(foreach f,$(3),--ours $(f)) $(2)

# $(call reference,TOP,OUT,RTL_FILES,REMOVED_PORTS)
reference = $(GATESYN) ref --top $(1) $(foreach f,$(SS_CELL_LIBS) $(SRAM_LIBS),--lib $(f)) \
  $(foreach p,$(4),--remove-port $(p)) --threads $(TOOL_THREADS) -o $(2) --findings $(2).findings $(3)

# $(call equivalence_job,JOB_FILE): the slice's job, with the libraries of the reference
equivalence_job = sed -e 's|@LIBERTY@|$(foreach f,$(SS_CELL_LIBS) $(SRAM_LIBS),'\''$(f)'\'',)|; s|,]|]|' \
  -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck/bimini_slice.yaml > $(1)
EQUIVALENCE_INPUTS = tools/eqcheck/bimini_slice.yaml tools/eqcheck/drop_ports.py
EQUIVALENCE_VERSION = $(EQCHECK) --version

# $(call drop_ports,PORTS): a filter that turns these outputs of a netlist into wires
drop_ports = python3 tools/eqcheck/drop_ports.py $(1)

# $(call equivalence,JOB_FILE), run in the job's folder
equivalence = $(EQCHECK) --config $(1)
