# Functional test controls for global placement

# Hold scan and the reset bypass off while placement is timed
# Timing-driven rebuffering stopped (RSZ-2008) on the nets that the free test
# controls reach: the memory reset bypass and the scan enable. The constants
# last only for this step, since the database keeps no SDC.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "place: scan_en and test_mode held at 0 for global placement"
