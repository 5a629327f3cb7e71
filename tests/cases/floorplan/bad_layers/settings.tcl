# ----------------------------------------------------------------------
# settings.tcl    Layer settings of the floorplan check cases
# ----------------------------------------------------------------------

set pin_only_layer     M1
set signal_bottom      M2
set signal_top         M8
set clock_bottom       M4
set clock_top          M7
set supply_top         M9

set die_width          82.08
set die_height         62.16
set core_margin        1.08
