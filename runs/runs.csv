run,date,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2)
01_scan_by_location,2026-12-20,17facd5+,3_scan,,,,,,
02_cts_forwarded_hold,2026-12-20,17facd5+,4_cts,-0.90,-2.42,-0.05,,,
03_cts_spi_miso,2026-12-20,17facd5+,4_cts,-0.57,-2.09,-0.05,,,
05_first_layout,2026-12-20,17facd5+,GDS,0.47,0.00,-0.24,0,0,3090986
