include = ["signoff/spree_lhm_eco1.limits.toml", "signoff/spree_lhm_design.toml"]
design = "build/eco1/src/design.json"

# A trial run on an earlier database of the ECO: -D layout=eco_1
[vars]
layout = "6_final"

[files]
synth = "build/eco1/synth/results/asap7/spree_lhm/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/spree_lhm/base/$layout.odb"
gds = "build/eco1/flow/results/asap7/spree_lhm/base/6_final.gds"

# FROZEN LAYOUT
# Release 1.0's final database as make rebuilds it from main is the start; only the cells that the change adds to
# the clock tree differ there.
[frozen]
start = "build/flow/results/asap7/spree_lhm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_health/flag_cause*", "u_health/pass_cause*", "clkbuf_eco1_leaf_core_clk_m_regs"]
reason = "the 45 flops of FLAG_CAUSE and the cause of lanes 0 to 3 are new sinks of the core tree, on a new leaf buffer of their own fed from an ungated branch; the patch removes no cell"

# ECO GOALS
# The patch adds 233 cells: 211 from its synthesis (eco/flag_cause_cells.v), 5 repeaters for the alive flags, 15
# fanout buffers, one hold cell on the chain's entry and the leaf buffer. A repair round may add a hold buffer for
# each of the 45 new flops at most.
[[goal]]
figure = "cells_added"
min = 233
max = 278

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The placed patch reroutes 3,629 nets (its own and every signal net within 2 um of a new cell). The margin is
# one repair round's rerouting, 1,472 nets in trial 1.
[[goal]]
figure = "nets_rerouted"
max = 5200
