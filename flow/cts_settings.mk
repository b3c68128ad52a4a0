# CLOCK TREE
# flow/cts.tcl is the whole CTS stage. These settings are its own, and the
# CTS_* names are those of the stock stage, for the same meaning.

# Buffers and wire
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export FXI_CTS_ROOT_BUF     = BUFx12_ASAP7_75t_SL
export FXI_CLOCK_WIRE_LAYER = M5
export FXI_TRUNK_LAYERS     = M4 M5 M6 M7

# Clustering
export CTS_CLUSTER_SIZE          = 20
export CTS_CLUSTER_DIAMETER      = 30
export FXI_GATE_CLUSTER_SIZE     = 4
export FXI_GATE_CLUSTER_DIAMETER = 30

# Gated branches
# A gate whose registers span at most FXI_GATE_SPAN um (half perimeter)
# drives FXI_GATE_BUF and leaf buffers picked by register count, one for
# each group of registers within FXI_GATE_LEAF_SPAN um.
export FXI_GATE_SPAN    = 40
export FXI_GATE_LEAF_SPAN = 16
export FXI_GATE_BUF     = BUFx4_ASAP7_75t_SL
export FXI_GATE_BUFFERS = 12 BUFx4_ASAP7_75t_SL 24 BUFx6f_ASAP7_75t_SL 64 BUFx16f_ASAP7_75t_SL

# Memories and balancing
# Each of the FXI_MEMORY_GATES memory clock gates stands
# FXI_MEMORY_GATE_OFFSET um from its macro pin, outside the macro, and
# drives the pin through one FXI_MEMORY_BUF halfway between them.
export FXI_MEMORY_GATES       = 32
export FXI_MEMORY_GATE_OFFSET = 3.0
export FXI_MEMORY_BUF    = BUFx12f_ASAP7_75t_SL
export FXI_BALANCE_BUF   = BUFx4_ASAP7_75t_SL
export FXI_BALANCE_LIMIT = 3
export FXI_GATE_PASSES   = 2

# Forwarded clocks
export FXI_FWD_BUF     = BUFx12f_ASAP7_75t_SL
export FXI_FWD_SPACING = 50

# Scan capture
export FXI_CAPTURE_SDC         = $(FXI_ROOT)/constraints/capture.sdc
export FXI_CAPTURE_HOLD_MARGIN = 20
