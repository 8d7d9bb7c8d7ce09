# scan_en and scan_mode are held by case analysis, so repair leaves their nets unbuffered, with
# every scan flop and SRAM enable on them, unless it is told to take such ports too.
repair_design -case_ports
