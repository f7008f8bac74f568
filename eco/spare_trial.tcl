# METAL-ONLY TRIAL
# Functionally neutral: two spare inverters of group spare_04 between the
# driver of _015919_ and its one load, 0.6 um from the group. The net has
# more than 100 ps of setup slack at SS in both modes, so the pair's delay
# costs no target.
spare_insert _015919_ spare_04_inv0 spare_04_inv1
