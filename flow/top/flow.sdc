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
