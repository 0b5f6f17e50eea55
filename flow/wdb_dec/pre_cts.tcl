# =============================================================================
# pre_cts.tcl  Decode partition clock tree set-up
# =============================================================================
source [file dirname [info script]]/../common/clock.tcl

# The platform estimates clock wires at 51 ohm/um, about the resistance of
# M2, while the tree is routed from M4 up; M5's figure is used instead, so the
# builder does not add buffers for resistance that the wires won't have.
set_wire_rc -clock -layer M5

set ::sram_clock_pins [sram_clock_detach]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# A tree under each gate put two or three buffer levels behind it, and the
# builder then delayed the whole register tree by four buffers at its root to
# match (insertion 400.3 ps, local skew 73.8 ps). Driving only the 192 small
# gates directly left the large gated trees 60 ps behind the register tree.
# Every gate therefore drives at most 24 flops directly at the
# largest ICG size: a gate with more is cloned, one clone for each group of
# nearby flops, every clone on the same clock, enable and scan enable. The
# tree then has the clock gates and the registers as leaves of one level.
# At 24 flops within 20 um the gated flops spread over 233 to 329 ps and
# local skew read 102.9 ps from placement; at 16 within 15 um, 245 to 290 ps
# and 54.4 ps (12 within 12 um gained nothing more), wdb_dec_cts_5.
clock_gates_direct ICGx4_ASAP7_75t_R 16 15.0
detailed_placement

# Only the clock root gets a tree; the flow reads the tree's arguments after
# this hook
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets clk]
