# Functional test controls for global placement

# Hold scan and the reset bypass off while placement is timed
# Timing-driven rebuffering stopped (RSZ-2008) on the nets that the free test
# controls reach: the memory reset bypass and the scan enable. The constants
# last only for this step, since the database keeps no SDC.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "place: scan_en and test_mode held at 0 for global placement"

# Keep the synchronized resets out of timing-driven rebuffering
# With RTL revision 6 the rebuffering stopped again with RSZ-2008 on the
# memory reset bypass mux's output (mem_rst_sync_n), under the constants
# above. The two reset nets are left to repair_design after global placement,
# which buffered them without fault in every earlier layout.
set_dont_touch [get_nets {core_rst_sync_n mem_rst_sync_n}]
puts "place: core_rst_sync_n and mem_rst_sync_n kept from rebuffering in global placement"
