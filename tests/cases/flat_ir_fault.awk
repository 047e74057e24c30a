# The top's drop map with every drop one and a half times as large, as from a grid with a
# third of its metal missing. Both analyses run at a 0.70 V supply.
BEGIN { FS = OFS = "," }
NR == 1 { print; next }
$2 == "VDD" { $6 = sprintf("%.6f", 0.70 - 1.5 * (0.70 - $6)) }
$2 == "VSS" { $6 = sprintf("%.6f", 1.5 * $6) }
{ print }
