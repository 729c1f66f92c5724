# Setup repair after placement

# Repair setup at both corners before legalizing, because the stock place
# stage only fixes slew, capacitance and fanout.
estimate_parasitics -placement
repair_timing_helper -setup
