# Router settings

# Leave out the noise cures
# The router would otherwise sharpen the edges of every net that runs over or into a bank,
# which no limit of the specification asks for. At the top that added about 20,000 buffers
# at global routing and overflowed the band.
set_signoff_parts -noise_cures 0

# Bound the skew that the tree builder may spend on timing
# Without the bound it trades skew for slack freely.
proc clock_tree_bound {skew} { return [list -max_skew $skew] }
