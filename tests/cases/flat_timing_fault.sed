# A tile parasitics file whose header gives three times the true units, so that every
# capacitance and resistance of the copy that reads it is three times too large.
s/^\*C_UNIT 1 PF$/*C_UNIT 3 PF/
s/^\*R_UNIT 1 OHM$/*R_UNIT 3 OHM/
