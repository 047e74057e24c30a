# The flow reads these after the mode's constraints. It leaves scan_en and test_mode free, so
# that shift paths get hold repair with the functional ones, and these paths then need cutting
# for setup at the functional period. Every mode of sign-off holds scan_en by case analysis, so
# none of them has a path to cut there.

# The tiles' scan_en pins are scan_en ANDed with the test controller's hold-off, and the
# tiles' views give the pin up to 1.2 ns of setup, which only the shift mode's 10 ns period
# has to meet.
set_false_path -setup -through [get_pins u_tile_*/scan_en]

# Scan ports are used only while shifting, at 10 ns.
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]

# The scan enable of the top's own flip-flops and clock gates is scan_en ANDed with the test
# controller's hold-off (scan_en_internal), so it is 0 in every mode that sign-off times at the
# functional period, and shift mode times it at 10 ns. At the functional period its buffer
# tree to every scan flip-flop's SE pin set the flow's worst setup paths (-229.2 ps at global route
# in run top-route-10) and drew repair away from the functional ones.
set_false_path -setup -through [get_nets scan_en_internal]
