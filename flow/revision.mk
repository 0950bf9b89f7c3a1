# Metal revision of the project checks, the gate-level benches and the hand-off views
# METAL_REVISION = 1, the default, reads release 1.4's routed levels (build/sre_slice, build/sre_top) and their
# sign-off runs. METAL_REVISION = 2 reads metal revision 2's (release 1.5: build/sre_*_rev2, made by flow/metal.mk
# on release 1.4's databases, and build/signoff/sre_*_rev2), with the revision's RTL and BSDL
# (make rev2-sources), and writes its results to folders of its own, so that both revisions' results stand side
# by side. The scan chains are the stitch's of release 1.4, which the metal change leaves alone, and the bump
# check reads release 1.4's grid, which the change keeps ([frozen] base layers and layers above M4).
# METAL_REVISION = 2.1 reads metal revision 2.1's (release 1.5.1: build/sre_*_rev2_1, made by flow/metal_rev2_1.mk
# on revision 2's slice) in the same way. Its function revision, and so its IDCODE and benches, are revision 2's.
METAL_REVISION ?= 1
SLICE_REV2 := build/sre_slice_rev2
TOP_REV2 := build/sre_top_rev2
SLICE_REV2_1 := build/sre_slice_rev2_1
TOP_REV2_1 := build/sre_top_rev2_1

ifeq ($(METAL_REVISION),2)
# Project checks (checks/checks.mk)
CHECKS_DIR := build/checks_rev2
CHECK_SLICE_DB := $(SLICE_REV2)/final.odb
CHECK_TOP_DB := $(TOP_REV2)/final.odb
CHECK_SLICE_NETLIST := $(SLICE_REV2)/final.v
CHECK_TOP_NETLIST := $(TOP_REV2)/final.v
CHECK_SLICE_LEF := $(SLICE_REV2)/sre_slice.lef
CHECK_SLICE_LIBS := $(SLICE_REV2)/sre_slice_ss.lib $(SLICE_REV2)/sre_slice_ff.lib
CHECK_SLICE_SIGNOFF := build/signoff/sre_slice_rev2
CHECK_TOP_SIGNOFF := build/signoff/sre_top_rev2
CHECK_FLAT_SLICE_LIB := $(SLICE_REV2)/sre_slice_CORNER.lib
# Gate-level benches and chain files (netsim/netsim.mk)
NETSIM := build/netsim_rev2
HANDOFF := build/handoff_rev2
NETSIM_SLICE_NETLIST := $(SLICE_REV2)/final.v
NETSIM_TOP_NETLIST := $(TOP_REV2)/final.v
TAP_BSDL := build/rev2_sources/handoff/sre_top.bsdl
# Hand-off views (flow/views.mk)
VIEWS_SLICE := $(SLICE_REV2)
VIEWS_TOP := $(TOP_REV2)
VIEWS_OUT := build/handoff_rev2
VIEWS_WORK := build/views_rev2
# Scan capture (check-capture) and the four-state bench (fourstate)
CAPTURE_SLICE := $(SLICE_REV2)
CAPTURE_TOP := $(TOP_REV2)
CAPTURE_SIGNOFF := build/signoff/sre_LEVEL_rev2
FOURSTATE_REVISION := 2
else ifeq ($(METAL_REVISION),2.1)
CHECKS_DIR := build/checks_rev2_1
CHECK_SLICE_DB := $(SLICE_REV2_1)/final.odb
CHECK_TOP_DB := $(TOP_REV2_1)/final.odb
CHECK_SLICE_NETLIST := $(SLICE_REV2_1)/final.v
CHECK_TOP_NETLIST := $(TOP_REV2_1)/final.v
CHECK_SLICE_LEF := $(SLICE_REV2_1)/sre_slice.lef
CHECK_SLICE_LIBS := $(SLICE_REV2_1)/sre_slice_ss.lib $(SLICE_REV2_1)/sre_slice_ff.lib
CHECK_SLICE_SIGNOFF := build/signoff/sre_slice_rev2_1
CHECK_TOP_SIGNOFF := build/signoff/sre_top_rev2_1
CHECK_FLAT_SLICE_LIB := $(SLICE_REV2_1)/sre_slice_CORNER.lib
NETSIM := build/netsim_rev2_1
HANDOFF := build/handoff_rev2_1
NETSIM_SLICE_NETLIST := $(SLICE_REV2_1)/final.v
NETSIM_TOP_NETLIST := $(TOP_REV2_1)/final.v
TAP_BSDL := build/rev2_1_sources/handoff/sre_top.bsdl
VIEWS_SLICE := $(SLICE_REV2_1)
VIEWS_TOP := $(TOP_REV2_1)
VIEWS_OUT := build/handoff_rev2_1
VIEWS_WORK := build/views_rev2_1
CAPTURE_SLICE := $(SLICE_REV2_1)
CAPTURE_TOP := $(TOP_REV2_1)
CAPTURE_SIGNOFF := build/signoff/sre_LEVEL_rev2_1
FOURSTATE_REVISION := 2
FOURSTATE_SET := 2.1
else ifneq ($(METAL_REVISION),1)
$(error METAL_REVISION is 1, 2 or 2.1, not $(METAL_REVISION))
endif
