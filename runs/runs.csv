run,level,commit,stage,cells,area_um2,utilization,wns_ps,tns_ps,hold_ps,overflow,drc,record
001,tseq_slice,ee4cbb9,synthesis depth 2,13155,2389.6,,-92.6,,,,,001-history-depth.rst
001,tseq_slice,ee4cbb9,synthesis depth 3,13562,2462.8,,-41.8,,,,,001-history-depth.rst
001,tseq_slice,ee4cbb9,synthesis depth 4,14214,2512.3,,-77.6,,,,,001-history-depth.rst
002,tseq_slice,f5438f2,synthesis,13577,2471.7,,-24.2,-51.3,,,,002-first-synthesis.rst
002,tseq_top,18d1465,synthesis,10725,6169.8,,-19.2,-72.6,,,,002-first-synthesis.rst
003,tseq_slice,18d1465,7_placed,14821,2723.2,0.476,116.5,0.0,-68.2,0.0993,,003-slice-outline.rst
003,tseq_slice,bdf8056,7_placed,14725,2704.0,0.577,127.5,0.0,-68.1,0.0990,,003-slice-outline.rst
004,tseq_slice,9b6f02f,6_global,,,,,,,,,004-equivalence-unknowns.rst
005,tseq_top,bdf8056,7_placed,21344,26888.0,0.641,3.0,0.0,-7.9,0.0962,,005-top-placement.rst
006,tseq_slice,255fff4,synthesis,14279,2517.7,,-24.8,-265.0,,,,006-placement.rst
006,tseq_top,255fff4,synthesis,10718,6165.6,,-85.2,-4442.2,,,,006-placement.rst
006,tseq_slice,255fff4,6_global,15507,2776.5,0.592,88.0,0.0,-67.8,0.0989,,006-placement.rst
006,tseq_slice,255fff4,7_placed,15314,2755.7,0.588,103.4,0.0,-68.2,,,006-placement.rst
006,tseq_top,255fff4,6_global,21418,26902.8,0.641,40.2,0.0,-8.0,0.0983,,006-placement.rst
006,tseq_top,255fff4,7_placed,21485,26907.0,0.641,41.7,0.0,-8.0,,,006-placement.rst
008,tseq_slice,c92d553,6_global,15526,2780.8,0.582,94.3,0.0,-68.0,0.0985,,008-outline-at-depth-4.rst
008,tseq_slice,c92d553,7_placed,15332,2754.1,0.576,120.4,0.0,-68.4,,,008-outline-at-depth-4.rst
008,tseq_top,c92d553,6_global,21466,27277.9,0.643,43.2,0.0,-8.2,0.0924,,008-outline-at-depth-4.rst
008,tseq_top,c92d553,7_placed,21601,27285.9,0.644,128.2,0.0,-8.2,,,008-outline-at-depth-4.rst
009,tseq_slice,4598af1,12_eco,16342,2870.5,0.601,5.3,0.0,9.5,0,0,009-slice-route.rst
009,tseq_slice,c8afca4,12_eco,16834,2918.1,0.611,75.8,0.0,13.3,0,0,009-slice-route.rst
010,tseq_top,4598af1,10_groute,,,,-92.4,-24305.2,15.0,21,,010-top-route.rst
010,tseq_top,c8afca4,12_eco,26972,27740.3,0.654,56.2,0.0,14.4,15,0,010-top-route.rst
010,tseq_top,a983c1e,12_eco,27860,27710.4,0.654,58.8,0.0,10.1,27,0,010-top-route.rst
010,tseq_top,7bee88f,12_eco,27657,27697.0,0.653,33.9,0.0,10.0,61,0,010-top-route.rst
011,tseq_slice,c8afca4,sign-off,,2330.1,,82.8,0.0,13.0,0,0,011-slice-signoff.rst
011,tseq_slice,7bee88f,sign-off,,2328.1,,65.4,0.0,13.0,0,0,011-slice-signoff.rst
012,tseq_top,d881466,sign-off,21722,2807.3,0.653,65.7,0.0,10.4,,0,012-top-signoff.rst
012,tseq_top,3e3065f,sign-off,20662,2743.8,0.638,58.8,0.0,9.3,24,0,012-top-signoff.rst
012,tseq_top,dbbdaf3,sign-off,20662,2743.8,0.638,58.8,0.0,9.3,24,0,012-top-signoff.rst
013,tseq_slice,a2badb9,sign-off,15905,2328.1,0.610,65.4,0.0,13.0,0,0,013-sram-power.rst
013,tseq_top,a2badb9,sign-off,20662,2743.8,0.638,58.8,0.0,9.3,24,0,013-sram-power.rst
014,tseq_slice,07dcfc8,sign-off,15905,2328.1,0.610,65.4,0.0,13.0,0,0,014-clean-rebuild.rst
014,tseq_top,07dcfc8,sign-off,20662,2743.8,0.638,58.8,0.0,9.3,24,0,014-clean-rebuild.rst
015,tseq_top,15830c1,12_eco,26835,27631.6,0.638,52.7,0.0,9.7,4,0,015-top-clock-balance.rst
015,tseq_top,15830c1,sign-off,,2738.3,0.638,45.0,0.0,10.4,4,0,015-top-clock-balance.rst
016,tseq_slice,9c57547,synthesis,14411,2532.3,,-24.4,-119.2,,,,016-c5-fix.rst
016,tseq_slice,9c57547,12_eco,17087,2934.2,0.614,54.6,0.0,13.6,3,0,016-c5-fix.rst
016,tseq_slice,080d572,sign-off,,2346.2,0.614,72.8,0.0,12.8,3,0,016-c5-fix.rst
016,tseq_top,324cc1e,12_eco,27593,27658.3,0.639,44.5,0.0,9.4,9,0,016-c5-fix.rst
017,tseq_slice,7483173,sign-off,16187,2346.2,0.614,72.8,0.0,12.8,3,0,017-release.rst
017,tseq_top,7483173,sign-off,21535,2765.1,0.639,36.8,0.0,9.5,9,0,017-release.rst
018,tseq_slice,5246ae6,12_eco,17299,2961.6,0.620,53.0,0.0,13.6,,0,018-eco.rst
018,tseq_top,5246ae6,12_eco,27596,27658.6,0.639,45.1,0.0,9.4,,0,018-eco.rst
018,tseq_slice,466f3d3,sign-off,16399,2373.6,0.620,72.8,0.0,12.9,,0,018-eco.rst
018,tseq_top,eb444db,sign-off,21538,2765.3,0.639,37.3,0.0,9.5,,0,018-eco.rst
019,tseq_slice,ead9ae6,sign-off,16187,2346.2,0.614,72.8,0.0,12.8,3,0,019-release-1.1.rst
019,tseq_top,ead9ae6,sign-off,21535,2765.1,0.639,36.8,0.0,9.5,9,0,019-release-1.1.rst
019,tseq_slice_eco,f2431f7,sign-off,16399,2373.6,0.620,72.8,0.0,12.9,,0,019-release-1.1.rst
019,tseq_top_eco,f2431f7,sign-off,21538,2765.3,0.639,37.3,0.0,9.5,,0,019-release-1.1.rst
020,tseq_slice,f2431f7,sign-off,16187,2346.2,0.614,72.8,0.0,12.8,3,0,020-confirm-1.1.rst
020,tseq_top,f2431f7,sign-off,21535,2765.1,0.639,36.8,0.0,9.5,9,0,020-confirm-1.1.rst
020,tseq_slice_eco,f2431f7,sign-off,16399,2373.6,0.620,72.8,0.0,12.9,,0,020-confirm-1.1.rst
020,tseq_top_eco,f2431f7,sign-off,21538,2765.3,0.639,37.3,0.0,9.5,,0,020-confirm-1.1.rst
021,tseq_slice,7e821da,sign-off,16843,2422.0,0.630,69.1,0.0,16.5,,0,021-release-1.2-layout.rst
021,tseq_top,7e821da,sign-off,23695,2970.7,0.644,35.3,0.0,12.2,,0,021-release-1.2-layout.rst
022,tseq_slice,8a630e8,sign-off,16843,2422.0,0.630,69.1,0.0,16.5,,0,022-release-1.2.rst
022,tseq_top,8a630e8,sign-off,23695,2970.7,0.644,35.3,0.0,12.2,,0,022-release-1.2.rst
023,tseq_slice,1bfa993,sign-off,16843,2422.0,0.630,69.1,0.0,16.5,,0,023-release-1.2-confirm.rst
023,tseq_top,1bfa993,sign-off,23695,2970.7,0.644,35.3,0.0,12.2,,0,023-release-1.2-confirm.rst
024,tseq_slice,b10f1e7,sign-off,16843,2422.0,0.630,69.1,0.0,16.5,,0,024-release-1.3-metal.rst
024,tseq_top,b10f1e7,sign-off,23695,2970.7,0.644,35.3,0.0,12.2,,0,024-release-1.3-metal.rst
025,tseq_slice,3aa713d,sign-off,16843,2422.0,0.630,69.1,0.0,16.5,,0,025-release-1.3.rst
025,tseq_top,3aa713d,sign-off,23695,2970.7,0.644,35.3,0.0,12.2,,0,025-release-1.3.rst
026,tseq_slice,3aa713d,1.3 layout timed at 1.000 ns,,,,-42.6,-2843.9,16.5,,,026-budget-1ghz.rst
026,tseq_top,3aa713d,1.3 layout timed at 1.000 ns,,,,-75.7,-35339.4,12.1,,,026-budget-1ghz.rst
027,tseq_slice,18b5a87,12_eco,17450,2987.4,0.625,45.4,0.0,10.9,,0,027-release-2.0-layout.rst
027,tseq_top,18b5a87,12_eco,29389,27874.5,0.644,-7.3,-282.2,5.5,,0,027-release-2.0-layout.rst
027,tseq_slice,18b5a87,sign-off,16550,2399.4,0.625,54.2,0.0,10.8,,0,027-release-2.0-layout.rst
027,tseq_top,18b5a87,sign-off,23331,2981.2,0.644,-13.5,-1042.0,11.0,,0,027-release-2.0-layout.rst
028,tseq_slice,2c286be,12_eco,17645,3006.4,0.629,41.5,0.0,10.9,,0,028-test-inputs-and-slice-fixes.rst
028,tseq_top,2c286be,12_eco,28935,27838.0,0.643,-0.1,-0.1,11.4,,0,028-test-inputs-and-slice-fixes.rst
028,tseq_top,2c286be,12_ports,28936,27838.1,0.643,-6.6,-118.4,9.4,,0,028-test-inputs-and-slice-fixes.rst
028,tseq_slice,2c286be,sign-off,16745,2418.4,0.629,52.1,0.0,10.8,,0,028-test-inputs-and-slice-fixes.rst
028,tseq_top,2c286be,sign-off,22878,2944.8,0.643,23.4,0.0,8.7,,0,028-test-inputs-and-slice-fixes.rst
