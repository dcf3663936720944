# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M9 straps through narrow via stacks, so that M3 to M7
# stay free for routing. M8 is left to the memories, because core straps there stop
# the stacks from the rails.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# With 1.2 um straps 6 um apart sign-off reads 2.8% of drop on VDD, and with 1.6 um
# straps 8 um apart it read 2.5%, against the limit of 3%. The offset keeps the via
# stacks clear of the request pins on the notch's west edge at 86.4 um, where a stack
# at 86 um broke the M6 spacing to seven of them.
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
# Default via arrays break the V6 spacing rule of the deck, so the cuts are pitched
# by hand.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.078 0.078}

# MACRO GRID
# An M8 strap lies over every M4 supply bar of a memory, with a single-cut stack from
# the bar to it, because one stack per memory is far too resistive for its current.
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid memories -layer M8 -width 0.096 -spacing 0.288 -pitch 0.768 -offset 0.0 -starts_with GROUND
add_pdn_connect -grid memories -layers {M4 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch {0.114 0.114}
