# Clock budgets

# Specification's limits over both levels, in ps
set insertion_limit 600
set skew_limit 100

# Latency from a bank's clock pin to its sinks, in ps
# Set once from the first routed bank and rebudgeted once, to the mean over every flop and
# SRAM clock pin as flat timing reads it in place, where the top's tree drives the pin with
# a sharper edge than the constraints' port driver. Every instance must stay within the
# tolerance of it, and the top clocks its own leaves to match.
set bank_clock_budget(slow) 137.0
set bank_clock_budget(fast) 83.5
set bank_clock_tolerance 20

# Budgets of the hardened blocks that a level holds, by master and corner
set block_clock_budgets [dict create]
if {[info exists ::env(BLOCK_VIEWS)] && "cpa_bank" in $::env(BLOCK_VIEWS)} {
    dict set block_clock_budgets cpa_bank [array get bank_clock_budget]
}
