# Targets of the layout, each from the specification section named above it

# Floorplan, Partition: cells plus macros over the core at RTL freeze, and routing layers
UTILIZATION = 0.47
PARTITION_LAYERS = ("M1", "M6")

# Floorplan, Top: channels between the partitions and to the notch, routing and power layers
CHANNEL_UM = 12.0
CHANNEL_ALLOWANCE_UM = 0.3
TOP_LAYERS = ("M1", "M7")
POWER_LAYERS = ("M8", "M9")

# Modes, scan and clock gating
LONGEST_CHAIN = 300
PARTITION_CHAINS = 42
TOP_OWN_CHAINS = 16
PARTITIONS = 4

# Electrical and power: transition limits in ps, and the trunk layers of each level
DATA_TRANSITION_PS = 80
CLOCK_TRANSITION_PS = 50
TRUNK_SHARE = 0.90
TRUNK_LAYERS = {"bhs_dec": ("M5", "M6"), "bhs_top": ("M6", "M7")}

# Share of SLVT cells at each level. The specification gives no figure, so this is the
# bar of the status table in README.md.
SLVT_SHARE = 0.25
