run,level,stage,outline_um,wns_ns,tns_ns,hold_ns,crowded_gcells,die_over_pct,placement_violations,cells,cell_area_um2,utilization_pct,commit,change,grt_overflow_tracks,drc_violations
L1,drx_line,placement timing,900x1240,-0.254,-7.175,0.121,13225,54,0,35199,532267,84.4,ff1e50f,planned outline; 32 equalizer taps,,
L2,drx_line,placement timing,900x1460,-0.364,-5.924,0.086,10740,31,0,32825,508326,61.4,1a2e868,taller outline for 62%,,
L3,drx_line,placement timing,1000x1300,-0.248,-0.535,0.106,7526,21,0,32750,509012,62.8,1a2e868,wider strip (215 um); 110 um pin channel,,
L4,drx_line,placement timing,1100x1240,-0.375,-1.888,0.113,6608,18,0,32712,507635,57.9,1a2e868,315 um strip,,
L5,drx_line,placement timing,900x1500,-0.264,-4.324,0.096,8594,27,0,32653,510857,59.2,014358b,115 um strip; 110 um pin channel,,
L6,drx_line,placement timing,1000x1300,-0.535,-11.004,0.028,7380,21,0,32538,509870,62.9,014358b,as L3 on newer RTL; SRAM read registers far from pins,,
L7,drx_line,placement timing,1000x1300,0.027,0.000,0.154,9595,29,0,32691,512530,63.2,08e4a42,read registers and gates held at the SRAM pins,,
L8,drx_line,placement timing,900x1240,0.083,0.000,0.104,14832,56,0,32892,513052,81.3,08e4a42,planned outline with held read registers,,
L9,drx_line,placement timing,900x1500,0.182,0.000,0.087,10467,31,0,32647,512198,59.4,c271066,taller outline with held read registers,,
L10,drx_line,placement timing,1000x1300,0.027,0.000,0.154,9595,29,0,32691,512530,63.2,c271066,L7 settings committed (ffdab3d),,
L11,drx_line,placement timing,1000x1300,-0.158,-0.686,0.087,10549,33,0,33059,515455,63.6,3666e08,newer RTL,,
L12,drx_line,placement timing,1000x1300,-0.054,-0.136,0.106,9921,27,0,33031,514277,63.9,308f4f5,core 2.4 um inside the die; TopMetal1 supply pins only,,
L13,drx_line,placement timing,1000x1300,0.049,0.000,0.064,9711,30,0,24219,369270,45.9,765673e,8 equalizer taps; outline now too large,,
L14,drx_line,placement timing,900x1240,-0.057,-0.089,0.063,11572,43,0,24193,369840,59.2,765673e,planned outline again; 110 um pin channel,,
T1,drx_top,placement timing,4102x1940,-0.550,-1.595,0.030,20000,19,0,68231,1020009,95.4,6e5fdf7,616 um strip over 1000 um partitions,,
T2,drx_top,placement timing,4102x2095,-0.352,-9.524,0.088,15368,6,0,68385,1017129,59.8,3666e08,771 um strip for 60%,,
T3,drx_top,placement timing,4102x2095,-0.218,-5.340,0.095,15794,8,0,68809,1023944,60.2,3666e08,60 um channel above the partitions,,
T4,drx_top,placement timing,4102x2095,-1.057,-41.018,0.076,16436,8,0,68323,1018408,59.9,765673e,newer RTL,,
T5,drx_top,placement timing,3710x2118,-0.118,-0.425,0.101,20000,7,0,69048,1026107,59.7,765673e,900 um partitions; 854 um strip for 60%,,
L15,drx_line,global route (failed),900x1240,,,,,44,0,24825,,,bcf36ac+,clock tree and global route on the planned outline: 834 nets cross the SRAM stack on 387 tracks,25179,
L16,drx_line,global route (failed),1000.8x1126.6,0.000,0.000,0.051,4340,14,0,23960,369287,58.0,bcf36ac+,205 um strip; read bus pins still over the stack: 585 nets cross it on 385 tracks,,
L17,drx_line,global route (failed),1000.8x1126.6,-0.063,-0.156,0.095,2936,14,0,,,57.8,bcf36ac+,north pins over the strip; the shared pin channel carries 408 nets on 210 tracks,5483,
L18,drx_line,detailed route,1000.8x1126.6,0.000,0.000,0.109,1090,9,0,,,58.4,602dfb3-,lowest SRAM faces south; global route with no edge short of tracks; routed clean; tree skew 774 ps unbounded,0,0
L19,drx_line,final,1000.8x1126.6,-0.050,-0.072,-0.005,1090,9,0,,,58.4,602dfb3,"tree skew bounded to 0.25 ns (210 ps built); slack from extracted wires, setup slow and hold fast",0,0
T6,drx_top,global route (failed),4094.48x1921.58,-0.158,-2.477,0.115,16655,8,0,68691,1020702,60.2,602dfb3,"wider partitions; 60 um channel above them; 1,653 gcell edges short",,
T7,drx_top,final report (failed),4094.48x1959.38,-0.447,-17.800,0.115,14827,9,0,,,55.7,a77444d-,"100 um channel, Metal3 adjustment 0.3; routed; partitions VSS cut off from the strip grid",1,
T8,drx_top,final,4094.48x1959.38,-1.810,-108.1,0.079,11307,5,0,74040,1086301,57.8,0f3af52,"gap supply straps, reset copy a partition; sign-off setup -1.81 ns (435 ends)",27,0
T9,drx_top,final,4094.48x1959.38,-1.439,-64.84,0.095,,7,0,,1080784,57.5,aaf0eb9,"flow constraints bound test_mode into core; sign-off setup -1.44 ns (147 ends), 26 checks pass",35,0
L20,drx_line,final (ECO tried),1000.8x1126.6,-0.167,-0.416,0.062,,,0,,,,f0fcd37-,"final views extracted with the LEF's resistances and capacitance x1.12; ECO hook after routing repaired nothing for setup; view min period 8.168 ns",,0
L21,drx_line,sign-off,1000.8x1126.6,0.309,0,0.064,,,0,21071,381940,,f0fcd37-,"setup repair margin 0.3 ns, no ECO; view min period 7.920 ns; sign-off antenna failed (ratio 206 at an SRAM address pin)",,0
L22,drx_line,sign-off,1000.8x1126.6,0.310,0,0.064,,,0,21071,381950,,a3dd7af,"antenna repair after global route against 90% of each ratio; SIGNOFF PASS, 29 checks; view min period 7.902 ns",,0
T10,drx_top,final,4094.48x1959.38,-1.024,-36.27,0.079,,,0,,,,aaf0eb9-,"scan_en bounded into the core in the flow; port registers at their pins; repair margins 0.4 ns and 40%; sign-off setup 130 ends, 14 pins over capacitance",,0
T11,drx_top,final,4094.48x1959.38,-0.839,-13.87,0.062,,,0,59718,,,aaf0eb9-,"synthesis against a core clock 1.5 ns short; scan order after port registers; sign-off setup 47 ends",,0
T12,drx_top,final,4094.48x1959.38,0.020,0,0.125,,,0,59718,,,aaf0eb9-,"timing ECO after routing (LEF resistances, capacitance x1.12); sign-off slack and electrical met but the partition view's min period (L19)",,0
T15,drx_top,final,4094.48x1959.38,-0.439,-4.053,0.098,,,0,,,,f0fcd37-,"partition views of L21; the router's routed repair in place of the ECO",,0
T17,drx_top,final (failed),4094.48x1959.38,-3.556,-210.7,0.210,,,0,,,,f0fcd37-,"wires cut at 400 um after the tree: 9,230 buffers, taken out again by repair; flow figures",,0
T18,drx_top,final,4094.48x1959.38,-0.566,-13.61,0.161,,,0,,,,f0fcd37-,"synthesized against the L22 view; the router's routed repair with exact extraction; flow figures",,0
T22,drx_top,sign-off,4094.48x1959.38,0.002,0,0.126,,,0,,,,a3dd7af,"ECO after routing and again before fill, margin 0.5 ns; flow's own final views -0.234 ns",,0
T23,drx_top,final,4094.48x1959.38,-0.198,-0.771,0.266,,,0,62026,,,a3dd7af-,"synthesis against a core clock 2.5 ns short (in a copy of the tree); flow figures; 2,300 more cells for 0.04 ns, not taken",,0
TL1,drx_top,sign-off,4094.48x1959.38,-0.259,,0.140,,,0,,,,2aa30f7,"T22's settings with the kit's cell Liberty in the flow; flow's final views -0.231 ns; scan_in into the partitions short in func",,0
AL1,drx_line,final,1000.8x1099.98,0.016,0,0.024,,,0,,,62.0,026ba21,"attempt A: 289 rows, the outline of L22's cell area at 62%; view period 7.984 ns",,0
AT3,drx_top,final,4094.48x1932.92,-0.262,-4.323,-0.024,,,0,,1023403,55.2,de41480,"attempt A: over AL1, FFT banks paired in the north row; strip kept",,0
AL2,drx_line,sign-off,1000.8x1099.98,0.166,0,0.065,,,0,,,63.9,93e5fdb,"AL1 with the kit's Liberty and scan chains in fans from their pins; view period 7.778 ns",,0
AT8,drx_top,sign-off,4094.48x1932.92,-0.076,-0.096,0.142,,,0,69691,1026787,55.4,abdad90,"AT3 over AL2 with the bank read register and no synthesis margin; flow -0.026 ns",,0
BT1,drx_top,global route,4094.48x1932.92,-0.173,-0.248,0.102,,,0,61007,932482,50.3,85e752d,"attempt B at density 0.68: global route overflowed (GRT-0116)",,
BT2,drx_top,sign-off,4094.48x1932.92,-0.054,-0.054,0.136,,,0,61566,938732,50.6,2da340a-,"attempt B at density 0.60; flow -0.080 ns",,0
BT3,drx_top,sign-off,4094.48x1932.92,0.111,0,0.135,,,0,,,,2da340a,"BT2 with useful skew on SRAM reads; two clock buffers at a fanout of 9",,0
BT4,drx_top,sign-off,4094.48x1932.92,0.088,0,0.135,,,0,,,,031311e,"BT3 with the banks' clocks moved only where the tree has room",,0
AL3,drx_line,final,1000.8x1099.98,0.311,0,0.088,,,0,25609,386674,62.8,20d0ce2-,"scan fans swept in bands of distance; view period 7.689 ns",,0
AL4,drx_line,final,1000.8x1099.98,0.183,0,0.074,,,0,25464,385326,62.6,20d0ce2,"AL3 with the repair margin after the tree at 0.15 ns; view period 7.777 ns",,0
BT5,drx_top,sign-off,4094.48x1932.92,0.149,0,0.112,,,0,,,,a5515ec,"BT4 over AL4; read registers' delays took the flat core skew past 0.8 ns (1.16 ns with the trunk)",,0
AL5,drx_line,sign-off,1000.8x1099.98,0.211,0,0.050,,,0,25555,386106,62.7,651d8e5,"release build: AL4 with one routed ECO round; view period 7.760 ns; electrical limits missed on 7 pins",,0
BT7,drx_top,sign-off,4094.48x1932.92,-0.033,-0.033,0.072,,,0,,1029579,54.6,651d8e5,"release build over AL5; flow's final views -0.030 ns; electrical limits missed on 5 pins; flat core skew 1.183 ns",,0
L2,drx_line,final,1000.8x1099.98,0.173,0,-0.029,,,0,,,,4678b17-,"AL5 with limits repaired again after the ECO's setup repair; router closed in a second call; sign-off slack met, 2 slews and 2 capacitances over",,0
L3,drx_line,final,1000.8x1099.98,0.240,0,0.081,,,0,,,,4678b17-,"ECO in rounds ending with a fresh extraction; 4 slews and 1 capacitance left on wires round the SRAM stack",,0
L4,drx_line,sign-off,1000.8x1099.98,0.217,0,0.055,,,0,25572,386240,62.8,5f54d74,"long wires split at their routed middle; sign-off slack and electrical only; view period 7.770 ns",,0
T1,drx_top,sign-off,4094.48x1932.92,-0.096,-0.133,0.137,,,0,,,,5f54d74,"over L4; electrical limits met; bank 1 read into a_rdata[30] short; flat core skew 1.005 ns; sign-off slack and electrical only",,0
T1A,drx_top,final,4094.48x1932.92,-0.092,-0.132,0.125,,,0,,,,5f54d74-,"T1 with partition clocks aligned at the tree stage on estimates; flat core skew 1.089 ns",,0
T2,drx_top,final,4094.48x1932.92,-0.058,-0.058,0.112,,,0,,,,5f54d74-,"T1 with useful skew for SRAM read registers in the ECO; eight threads",,0
T2A,drx_top,sign-off,4094.48x1932.92,0.074,0,0.138,,,0,66071,1000774,53.1,a7b87c6,"T2 with partition clocks aligned in the ECO; seven threads; flat core skew 0.740 ns; flat timing met; sign-off slack and electrical only",,0
AL6,drx_line,sign-off,1000.8x1099.98,0.217,0,0.055,,,0,25572,386240,62.8,9cc1595,"release build, clean checkout, seven threads; the same figures as L4; SIGNOFF PASS, also with --release; view period 7.770 ns",,0
BT8,drx_top,sign-off,4094.48x1932.92,0.074,0,0.138,,,0,66071,1000774,53.1,9cc1595,"release build over AL6, seven threads; the same figures as T2A; every check passes but the die goal; flat core skew 0.740 ns",,0
CK1,drx_top,final,4094.48x1932.92,0.173,0,0.106,,,0,65753,999219,53.0,964fdca,"BT8's placement with the designed core clock trunk, the routed ECO's partition clock alignment kept (one sg13g2_buf_2 each); flat core skew 0.807 ns slow and 0.658 ns fast, insertion 3.068 and 1.614 ns; flat timing met; four threads",,0
CK2,drx_top,final,4094.48x1932.92,0.182,0,0.100,,,0,65783,999509,53.0,f3f4065,"CK1 from detailed routing on without the alignment (ECO_BLOCK_CLOCK_CELL empty); flat core skew 0.750 ns slow and 0.605 ns fast, insertion 2.684 and 1.484 ns; flat timing met; four threads",,0
CK3,drx_top,final,4094.48x1932.92,0.160,0,0.130,,,0,66278,1003229,53.2,c3bba0e,"CK2 with the strip's branches aimed 0.1 ns ahead in the balance; flat core skew 0.813 ns slow and 0.604 ns fast, insertion 2.750 and 1.484 ns; flat timing met; four threads",,0
TR1,drx_top,global route,4094.48x1932.92,,,,,7,,65254,993609,53.6,2a0db55,"BT8's placement and tree, single-pin ties shared within 30 um before global route; repair at global route put back 1,477 of the 1,478 removed ties",27466,
TR2,drx_top,global route,4094.48x1932.92,,,,,7,,64015,983713,53.0,b01ab1a,"TR1 with the shared ties held dont_touch and SRAM BIST control and delay pins left alone; 1,255 ties (9,108 um2), all 7,136 tied pins kept; 4,521 tracks over at the SRAM pin edges",27248,
TR3,drx_top,global route,4094.48x1932.92,,,,,7,,64945,992248,53.5,b01ab1a,"tie sharing off (PRE_GLOBAL_ROUTE_TCL empty on the command line); global-route database identical to BT8's; 4,367 tracks over at the SRAM pin edges",27800,
TR4,drx_top,global route,4094.48x1932.92,,,,,7,,64132,983895,53.0,b01ab1a,"TR2 at a radius of 12 um (TIE_SHARE_RADIUS on the command line); 1,531 ties (11,111 um2); 4,579 tracks over at the SRAM pin edges",27251,
TR5,drx_top,global route,4094.48x1932.92,,,,,7,,64405,986928,53.2,b01ab1a,"TR2 at a radius of 6 um (TIE_SHARE_RADIUS on the command line); 1,905 ties (13,826 um2); 4,297 tracks over at the SRAM pin edges",27219,
TR6,drx_top,global route,4094.48x1932.92,,,,,7,,64405,986928,53.2,a53d188,"the committed 6 um setting from placement; global-route database identical to TR5's",27219,
TA0,drx_top,global route,4094.48x1932.92,-0.018,-0.018,0.118,13874,,0,60476,929650,50.1,9cc1595+,"facing rows at the 1.0 height; band pins; global route passes, 20 gcell edges short",5628,
TB0,drx_top,global route,4094.48x1932.92,-0.059,-0.066,0.119,14130,,0,61147,937424,50.6,9cc1595+,"stacked rows at the 1.0 height, 110 um pin channel; global route fails, 52 gcell edges short",9190,
TA1,drx_top,global route,4094.48x1880.00,-0.018,-0.018,0.115,15575,,0,61238,934730,56.7,9cc1595+,"facing, FFT row against the core edge, 14 rows less; global route fails, 111 gcell edges short",11071,
TA2,drx_top,global route,4094.48x1861.10,-0.031,-0.054,0.099,17147,,0,60921,932848,59.3,9cc1595+,"as TA1, 19 rows less; global route fails, 298 gcell edges short",19330,
TA3,drx_top,global route,4094.48x1880.00,-0.004,-0.006,0.111,14374,,0,60287,927529,56.2,9cc1595+,"14 rows less, error queue in the middle slot; global route fails, 730 gcell edges short",11093,
TA4,drx_top,global route,4094.48x1861.10,-0.022,-0.022,0.083,16115,,0,60522,927400,59.0,9cc1595+,"as TA3, 19 rows less; global route fails, 42 gcell edges short",13239,
TA5,drx_top,global route,4094.48x1880.00,-0.022,-0.022,0.146,15972,,0,60697,928744,56.2,9cc1595+,"14 rows less, FFT row in two groups with one middle gap, error queue in the middle; global route fails, 26 gcell edges short",20558,
TA6,drx_top,global route,4094.48x1861.10,-0.032,-0.032,0.127,16487,,0,60587,928761,58.9,9cc1595+,"as TA5, 19 rows less; global route fails, 518 gcell edges short",31271,
TA7,drx_top,global route,4094.48x1880.00,-0.007,-0.007,0.146,17673,,0,61554,937978,56.7,9cc1595+,"14 rows less, error queue west, tap memories in the middle; global route fails, 1120 gcell edges short",32229,
TA8,drx_top,global route,4094.48x1898.90,-0.019,-0.019,0.093,13999,,0,61106,932255,53.9,9cc1595+,"as TA5, 9 rows less; global route fails, 32 gcell edges short",11928,
TA9,drx_top,global route,4094.48x1914.02,-0.018,-0.018,0.097,14269,,0,60717,929969,52.0,9cc1595+,"1.0 rows, FFT row against the core edge, 5 rows less; global route passes, 18 gcell edges short",7064,
TA10,drx_top,global route,4094.48x1914.02,-0.025,-0.041,0.126,12088,,0,60680,929820,51.9,9cc1595+,"as TA5, 5 rows less; global route fails, 142 gcell edges short",9231,
TA11,drx_top,global route,4094.48x1898.90,-0.005,-0.005,0.116,15751,,0,60870,931420,53.8,9cc1595+,"9 rows less, FFT row in two groups, error queue at the west end of its slot; global route fails, 31 gcell edges short",24270,
TA12,drx_top,global route,4094.48x1906.46,-0.051,-0.168,0.109,14274,,0,60903,932407,53.1,9cc1595+,"1.0 rows, FFT row against the core edge, 7 rows less (kept); global route passes, 29 gcell edges short",6896,
TA13,drx_top,global route,4094.48x1898.90,-0.021,-0.041,0.104,14912,,0,60788,931756,54.0,9cc1595+,"as TA12, 9 rows less; global route fails, 367 gcell edges short",8040,
TA9,drx_top,final,4094.48x1914.02,-0.103,-0.228,0.096,,,0,,,,9cc1595+,"TA9 routed with the routed ECO; router violations 0; flow's final views slow -0.103 ns, fast hold +0.103 ns",,0
TA12,drx_top,final,4094.48x1906.46,0.171,0,0.096,,,0,,,,9cc1595+,"TA12 routed with the routed ECO; router violations 0; flat core skew 0.720/0.588 ns, insertion 3.342/1.745 ns; flat setup +0.171 ns, hold +0.099 ns",,0
TA14,drx_top,global route,4094.48x1906.46,0.000,0.000,0.107,14241,,0,59915,906774,51.6,8eb7e3c+,"1.1 netlist (attempt C, shared ties), 7 rows less; global route fails, 4 gcell edges short",10459,
TA15,drx_top,global route,4094.48x1906.46,0.000,0.000,0.153,15538,,0,60341,910793,51.8,8eb7e3c+,"as TA14 with a 107.6 um channel; global route fails, 16 gcell edges short",15098,
TA16,drx_top,global route,4094.48x1914.02,0.000,0.000,0.131,11295,,0,59611,902630,50.5,8eb7e3c+,"1.1 netlist, 5 rows less (kept); global route passes, 17 gcell edges short",4297,
TR6,drx_top,sign-off,4094.48x1932.92,0.056,0,0.137,,,0,65497,996254,53.7,a53d188,"TR6 routed with the routed ECO in one round, final views, sign-off slack and electrical only (both pass); 1,905 ties, all 7,136 tied pins kept",,0
CK4,drx_top,final,4094.48x1906.46,0.053,0,0.118,,,0,,,,0787e9a+,"trunk on the seven-row strip (TA12's floorplan, release 1.0 netlist); flat core skew 0.979 ns slow (over 0.8), 0.606 ns fast",,0
CK5,drx_top,final,4094.48x1914.02,0.137,0,0.125,,,0,,,,101d938+,"stock tree without the routed alignment on the kept strip; flat core skew 1.293 ns slow (over 0.8), 0.677 ns fast",,0
TA16,drx_top,final,4094.48x1914.02,0.132,0,0.124,,,0,,,,101d938,"TA16 routed with the routed ECO (two rounds); router violations 0; flat core skew 0.768/0.637 ns, insertion 3.152/1.663 ns; flat setup +0.132 ns",,0
LP1,drx_line,global route,1000.8x1099.98,,,,,,0,25369,393514,64.0,39c6d3a-,"Gray pointer's launch registers held beside their first stages; clock tree of sg13g2_buf_16 and buf_8 leaves, 15,891 um2",,
LP2,drx_line,placement timing,1000.8x1099.98,0.000,0,0.114,931,,0,24064,370432,60.7,39c6d3a-,"LP1 with the placer's repair only weighed (GPL_KEEP_OVERFLOW=0); repair_design inserted 2,151 buffers, not kept",,
LP3,drx_line,global route,1000.8x1099.98,,,,,,0,25204,392669,63.8,39c6d3a-,"LP1 with setup margin 0.05 ns after the tree; not kept",,
LP4,drx_line,global route,1000.8x1099.98,,,,,,0,25655,384909,62.6,39c6d3a-,"LP1 with clock-tree leaves of five sinks; tree 7,953 um2",,
LP5,drx_line,final,1000.8x1099.98,0.178,0,0.094,,,0,25724,385654,62.7,39c6d3a-,"LP4 with hold repaired from global routing on; ECO inserted 154 hold buffers; pointer worst bit 0.403 ns, spread 0.042 ns",,0
LP6,drx_line,global route,1000.8x1099.98,,,,,,0,25389,384275,62.5,39c6d3a-,"LP5 with setup margin 0.05 ns after the tree; same area within the repair's spread, not kept",,
LP7,drx_line,global route,1000.8x1099.98,,,,671,,0,,,,39c6d3a-,"LP5 with the lane-down and core-hold pairs held too; global route failed with congestion (GRT-0116)",,
LP8,drx_line,sign-off,1000.8x1099.98,0.237,0,0.065,,,0,25597,384700,62.5,969634e,"LP5 with the ECO's hold margin at 0.05 ns (9 hold buffers); sign-off timing and electrical only, routed-layout check passes; pointer worst bit 0.403 ns, spread 0.044 ns",,0
LP9,drx_line,detailed route,1000.8x1099.98,,,,,,0,,,,969634e-,"LP8 without repair at global routing; the ECO rerouted 1,001 nets and had 366 router violations after three calls; stopped",,
LP10,drx_line,placement timing,1000.8x1099.98,0.000,0,0.126,559,,0,24066,369428,60.6,dc7f35b-,"LP8 with the scan enable net behind one port buffer and kept from the placer's repair; scan class 3,553 um2 against 3,816, placed area up 145 um2; not kept",,
AL7,drx_line,sign-off,1000.8x1099.98,0.237,0,0.065,,,0,25597,384700,62.5,c4dc442,"release 1.1 partition: Gray pointer's launch registers at their first stages, hold repair from global route on; SIGNOFF PASS with --record; seven threads",,0
TA17,drx_top,final,4094.48x1914.02,0.039,0,0.132,,,0,,,,e7052f8,"over AL7; routed ECO splits slow stages of failing setup paths (45 buffers in the first round); without them three rounds left setup at -0.235 ns",,0
BT9,drx_top,sign-off,4094.48x1914.02,0.013,0,0.132,,,0,65068,968953,53.4,e7052f8,"release 1.1 top over AL7, the same figures as TA17; every check passes but the die goal (SIGNOFF OPEN with --record); flat core skew 0.805 ns slow (open), 0.362 ns fast; seven threads",,0
TA18,drx_top,final,4094.48x1914.02,0.138,0,0.131,,,0,,,,e7052f8+,"BT9 with the partitions' clock pins aligned by sg13g2_buf_4; flat core skew 0.916 ns slow, not kept",,0
TA19,drx_top,final,4094.48x1914.02,0.054,0,0.132,,,0,,,,e7052f8+,"BT9 with the partitions' clock pins aligned by sg13g2_buf_8; flat core skew 0.941 ns slow, not kept",,0
AL8,drx_line,sign-off,1000.8x1099.98,0.237,0,0.065,,,0,25597,384700,62.5,2bf7d8d,"release 1.1 build: clean checkout of 2bf7d8d with the locked files beside it, make signoff THREADS=7; the same figures as AL7; SIGNOFF PASS, 30 checks, lock and record among them",,0
BT10,drx_top,sign-off,4094.48x1914.02,0.013,0,0.132,,,0,65068,968953,53.4,2bf7d8d,"release 1.1 build over AL8: the same figures as BT9; SIGNOFF OPEN, 30 checks pass (lock, record and levels among them), the die goal open; flat core skew 0.805 ns slow (open)",,0
TA20,drx_top,final,4094.48x1914.02,0.098,0,0.132,,,0,,,,2bf7d8d+,"BT9 from detailed routing on, useful skew of SRAM read registers capped at 0.65 ns after the strip's earliest register; flat core skew 0.805 ns slow, not kept",,0
TA21,drx_top,final,4094.48x1914.02,0.098,0,0.132,,,0,,,,2bf7d8d+,"TA20 with the last alignment buffer resized to the nearest step; flat core skew 0.805 ns, flat hold -0.012 ns fast; not kept",,0
SK1,drx_top,sign-off,4094.48x1914.02,0.154,0,0.132,,,0,,970064,,2bf7d8d+,"BT10 from its floorplan with the partitions' register windows centred in the strip's and the read registers' useful skew kept within 0.7 ns of the earliest register; flat core skew 0.750 ns slow, 0.338 ns fast; SIGNOFF OPEN, the die goal open",,0
AL9,drx_line,sign-off,1000.8x1099.98,0.237,0,0.065,,,0,25597,384700,62.5,81fa5f7,"release 1.1 build: clean checkout of 81fa5f7 with the locked files beside it, make signoff THREADS=7; the same figures as AL7 and AL8; SIGNOFF PASS, 30 checks, lock and record among them; --release PASS",,0
BT11,drx_top,sign-off,4094.48x1914.02,0.154,0,0.132,,,0,65064,970064,53.4,81fa5f7,"release 1.1 build over AL9: the same figures as SK1; SIGNOFF OPEN, 30 checks pass (lock, record and levels among them), the die goal open; flat core skew 0.750 ns slow, 0.338 ns fast; flat hold +0.020 ns at pt_out[84]",,0
LS1,drx_line,final,1000.8x1099.98,0.191,0,0.052,,,0,25597,384700,62.5,f84fd76,"baseline for the scan enable tree: the release figures again; scan_en tree 599 cells, 4,890 um2, 18 deep; final views setup 0.191 and 3.122 ns, hold 0.198 and 0.052 ns (slow, fast)",,0
LS2,drx_line,final,1000.8x1099.98,0.098,0,0.063,,,0,25060,390735,63.5,3e3a339,"LS1 with the scan enable tree built by location and held: 398 cells, 3,010 um2, 4 deep; repair cells 25,585 um2 against 32,100; clock tree leaves buf_8 and buf_16, 17,721 um2 against 8,002; ECO left 2 slews and 1 capacitance; not kept",,0
LS3,drx_line,sign-off,1000.8x1099.98,0.271,0,0.062,,,0,24997,379433,61.7,9c96c49,"LS2 with the clock tree leaves held to sg13g2_inv_2 (6,476 um2); final views setup 0.206 and 2.672 ns, hold 0.228 and 0.066 ns (slow, fast); sign-off timing and electrical only, all pass",,0
LM1,drx_line,final,1000.8x1099.98,0.191,0,0.052,,,,25597,384700,62.5,f84fd76,"baseline of the lsram branch, the release's figures; 157 hold cells (2,161 um2) at SRAM inputs",,0
LM2,drx_line,final,1000.8x1099.98,0.304,0,0.055,,,,25281,382318,62.1,52444d7,"LM1 from the clock tree on, SRAMs clocked 0.13 to 0.22 ns ahead of the earliest register at the slow corner by their inputs' hold need; 129 hold cells (1,537 um2) at SRAM inputs; sign-off timing and electrical pass (setup 0.225 ns, hold 0.064 ns)",,0
V1,drx_top,global route,4094.48x1914.02,,,,,,0,,,,d04ff7f,"release top flow over partition LS3 (scan enable tree by location and the tree's leaf cell, 61.7%); global route failed, 2,773 gcell edges short (684 in BT11 at the same pass); not released",,
V2,drx_top,final,4094.48x1914.02,-0.118,-0.890,0.059,,,0,,,,d04ff7f,"release top flow over partition LS3 with LM2 (SRAMs clocked early); routed, final views setup -0.118 ns at FFT bank 0 read data, strip registers spanning 0.828 ns; not released",,0
V3,drx_top,final,4094.48x1914.02,0.166,0,0.132,,,0,,,,d04ff7f+,"both partition settings off (LINE_SCAN_TREE, LINE_SRAM_EARLY): netlists and top DEF identical to AL9 and BT11",,0
V4,drx_top,global route,4094.48x1914.02,-0.001,,,,,0,,,,cdd7372,"top over partition LS3 from an empty build with make grt-top, which synthesized the top before the partition's view existed (49,502 cells); global route passed, 13 gcell edges short, tightest 139% at (1036.8, 1195.2) um; not a release flow",,
V5,drx_top,global route,4094.48x1914.02,0.017,,,,,0,,,,cdd7372,"V4 synthesized again against LS3's view, as make signoff does (48,877 cells); global route failed (GRT-0116), 36 gcell edges short, 1,851 nets across the west area's edge at x 1,274 over 1,550 tracks; repeats V1",,
AL10,drx_line,sign-off,1000.8x1099.98,0.237,0,0.065,,,0,25597,384700,62.5,db3486e,"clean checkout of db3486e (main after release 1.1: both partition settings off, the top's synthesis waiting for the partition's view) with the locked files beside it, make signoff THREADS=7; the same figures as AL9; SIGNOFF PASS, 30 checks",,0
BT12,drx_top,sign-off,4094.48x1914.02,0.154,0,0.132,,,0,65064,970064,53.4,db3486e,"the same build over AL10: the same figures as BT11; SIGNOFF OPEN, 30 checks pass (lock, record and levels among them), the die goal open",,0
R14,drx_top,global route,4094.48x1906.46,-0.030,-0.030,0.092,14251,,0,59960,902660,51.4,8bc3e03+,"TA14's strip (7 rows less than 1.1) on the 1.1 netlist and flow, the demand estimate's second reference; global route passes, 0 gcell edges short on the first route, 6 and 8 after repair",,
C1,drx_top,global route,4094.48x1914.02,0.000,0.000,0.116,13292,,0,59375,897165,50.2,8bc3e03+,"candidate: partitions 2 and 3 mirrored (MY), tone row following their pin clusters, 1.1 height over AL9; first route 16 gcell edges short, 41 and 24 after repair, tightest 141% at (1756.8, 1209.6) um; not kept",,
C2,drx_top,global route,4094.48x1914.02,0.000,0.000,0.102,14524,,0,59727,902359,50.5,e6cfa8c+,"candidate: FFT banks moved inward (tables at the ends), 1.1 height over AL9; global route fails (GRT-0116), 2 gcell edges short, tightest 145% at (1972.8, 1656.0) um; not kept",,
G0,drx_top,global route,4094.48x1914.02,-0.046,-0.143,0.102,14071,,0,60877,911758,51.0,e6cfa8c+,"1.1 strip over AL9 with the whole global route after repair: first route 0 gcell edges short, 8 and 12 after repair, final whole route 4; fails the bar",,
G0S,drx_top,global route,4094.48x1914.02,0.000,0.000,0.142,15172,,0,60870,914621,51.2,e6cfa8c+,"1.1 strip over LS3: global route fails (GRT-0116), 36 gcell edges short, tightest 152% at (1051.2, 1209.6) um; fails the bar",,
H1CS,drx_top,global route,4094.48x1917.80,0.000,0.000,0.108,12217,,0,59607,903742,50.1,e6cfa8c+,"1 row more in the channel under the tone row, over LS3: 2 short; 11 and 6 after repair; final 8; fails the bar",,
H2CS,drx_top,global route,4094.48x1921.58,-0.199,-1.315,0.114,15168,,0,61096,914895,50.3,e6cfa8c+,"2 rows more in the channel, over LS3: 0 short; 10 and 15 after repair; final 7; fails the bar",,
H3CS,drx_top,global route,4094.48x1925.36,0.000,0.000,0.147,11099,,0,59556,902479,49.2,e6cfa8c+,"3 rows more in the channel, over LS3: 0 short at every route; meets the bar",,
H3C,drx_top,global route,4094.48x1925.36,0.000,0.000,0.147,12355,,0,59978,901916,49.2,e6cfa8c+,"3 rows more in the channel, over AL9: 7 short; 12 and 12 after repair; final 3; fails the bar",,
H4CS,drx_top,global route,4094.48x1929.14,0.000,0.000,0.107,12871,,0,59925,904796,48.9,e6cfa8c+,"4 rows more in the channel, over LS3: 0 short on the first route, 3 and 2 after repair, final whole route 0; meets the bar",,
H4C,drx_top,global route,4094.48x1929.14,0.000,0.000,0.117,11804,,0,59807,901245,48.7,e6cfa8c+,"4 rows more in the channel, over AL9: 0 short at every route; meets the bar (kept, with H4CS)",,
H5S,drx_top,global route,4094.48x1932.92,0.000,0.000,0.134,11127,,0,60312,906298,48.6,e6cfa8c+,"5 rows more above the tone row, over LS3: 0 short; 0 and 2 after repair; final 0",,
H5CS,drx_top,global route,4094.48x1932.92,0.000,0.000,0.123,10268,,0,59879,905779,48.6,e6cfa8c+,"5 rows more in the channel, over LS3: 0 short at every route; meets the bar",,
H5C,drx_top,global route,4094.48x1932.92,0.000,0.000,0.094,12116,,0,59954,905377,48.5,e6cfa8c+,"5 rows more in the channel, over AL9: 0 short at every route; meets the bar",,
H10S,drx_top,global route,4094.48x1951.82,0.000,0.000,0.112,7904,,0,59810,903865,46.5,e6cfa8c+,"10 rows more (5 in the channel, 5 above the tone row), over LS3: 0 short at every route; meets the bar",,
AL11,drx_line,sign-off,1000.8x1099.98,0.271,0,0.062,,,0,24997,379433,61.7,f69823f,"clean checkout of f69823f (scan enable tree by location on) with the locked files beside it, make signoff THREADS=7: every check passed but the record (power 24.8 against 25.5 mW recorded); signoff run --record then wrote the record (SIGNOFF PASS, 29 checks)",,0
BT13,drx_top,sign-off,4094.48x1929.14,0.195,0,0.141,,,0,64849,971858,51.8,f69823f,"the same build: the strip four rows higher over AL11; global route 0 gcell edges short on the first route, 3 and 2 after repair, 0 on the final whole route; signoff run --record: SIGNOFF OPEN, 29 checks pass, the die goal open; flat setup +0.058 ns (vec_ready), flat hold +0.105 ns (scan_out[44]), pt_out hold +0.351 ns; flat core skew 0.591 ns slow, 0.409 ns fast",,0
AL12,drx_line,sign-off,1000.8x1099.98,0.271,0,0.062,,,0,24997,379433,61.7,40d9ce8,"release 1.2 build: clean checkout of 40d9ce8 with the locked files beside it, make signoff THREADS=7; the same figures as AL11; SIGNOFF PASS, 30 checks, lock and record among them; --release PASS",,0
BT14,drx_top,sign-off,4094.48x1929.14,0.195,0,0.141,,,0,64849,971858,51.8,40d9ce8,"release 1.2 build over AL12: the same figures as BT13; global route 0 gcell edges short on the first route, 3 and 2 after repair, 0 on the final whole route; SIGNOFF OPEN, 30 checks pass (lock, record and levels among them), the die goal open; --release FAIL on the die goal alone; flat setup +0.058 ns, flat hold +0.105 ns, pt_out hold +0.351 ns; flat core skew 0.591 ns slow, 0.409 ns fast",,0
E1,drx_top_eco,ECO detailed route,4094.48x1929.14,,,,,,,,,,pre-668e4d5,whole cones of rsp_rdata[15:0] copied (935 gates added; 665 swept); legalization alone moved 154 new cells up to 678 um; incremental global route overflow 7814 tracks; router stopped with violations; failed,7814,2639
E2,drx_top_eco,ECO repair,4094.48x1929.14,-1.524,,0.132,,,0,,,,pre-668e4d5,routed nets reused by shape or by value (452 gates added; 323 swept); global placement of the new cells at density 0.6; route clean in 28 s; routed -2.664 ns; repair stopped on the new gates' long wires,0,0
E3,drx_top_eco,ECO repair,4094.48x1929.14,-0.628,,0.132,,,0,,,,pre-668e4d5,timing-driven global placement of the new cells; routed -3.510 ns; start cells held at their sizes; old drivers of reused nets slow,0,0
E4,drx_top_eco,ECO repair,4094.48x1929.14,0.109,,0.132,,,0,,,,pre-668e4d5,escaped net names (459 gates added; 326 swept); start cells resized by repair: setup met but 45 start cells moved by the repair's legalization ([frozen] placement failed),0,0
E5,drx_top_eco,ECO repair,4094.48x1929.14,-0.687,,0.132,,,0,,,,pre-668e4d5,"start cells put back in place, a larger size kept only where it fits; failed",0,0
E6,drx_top_eco,ECO repair,4094.48x1929.14,-0.739,,0.132,,,0,,,,pre-668e4d5,a buffer of their own (360) where new cells read an old net; rerouted old nets of the read data slow (rsp_rdata[29]); failed,0,0
E7,drx_top_eco,ECO repair,4094.48x1929.14,-0.739,,0.132,,,0,,,,pre-668e4d5,repair told not to move cells or change the clock tree; failed,0,0
E8,drx_top_eco,ECO repair,4094.48x1929.14,-0.730,,0.132,,,0,,,,pre-668e4d5,a second repair with start cells held; nothing buffered; failed,0,0
E9,drx_top_eco,ECO final,4094.48x1929.14,0.125,0,0.132,,,0,,,,668e4d5,"a buf_4 beside each start cell on a late path driving over 0.08 pF (32); routed -1.707 ns; kept; routed-layout check setup +0.129 ns hold +0.133 ns; trial sign-off: frozen, equiv, rtl, slack, clocks, electrical pass",0,0
AL13,drx_line,sign-off,1000.8x1099.98,0.271,0,0.062,,,0,24997,379433,61.7,933b346,"release 1.3 build: clean checkout of 933b346 with the locked files beside it, make signoff THREADS=7; the same figures as AL12; SIGNOFF PASS, 30 checks",0,0
BT15,drx_top,sign-off,4094.48x1929.14,0.195,0,0.141,,,0,64849,971858,51.8,933b346,"the 1.2 top rebuilt by the release 1.3 build over AL13: final DEF byte for byte that of BT14; SIGNOFF OPEN, 30 checks pass, the die goal open",0,0
E10,drx_top_eco,sign-off,4094.48x1929.14,-0.050,,0.141,,,0,,977820,,933b346,"ECO top of the release 1.3 build over BT15, new clock leaves sized to buf_8; stage +0.096 / +0.132 ns; signoff run --record: setup -0.050 ns from u_reg_port.cmd_addr[7] to u_decoder.rsp_rdata[27] (slack failed), every other check passed but the die goal",0,0
E11,drx_top_eco,sign-off,4094.48x1929.14,0.151,0,0.141,,,0,65389,978758,52.1,76df1c8,"release 1.3: the ECO top of the 933b346 build rebuilt with make eco-final at 76df1c8 (97 start drivers buffered within the 0.3 ns margin); 857 cells added, 326 removed, 41 resized, 0 moved, 5,495 nets rerouted; signoff run --record: SIGNOFF OPEN, 30 checks pass, the die goal open; flat setup +0.055 ns, hold +0.106 ns",0,0
F1,drx_top_eco2,sign-off,4094.48x1929.14,0.151,0,0.141,,,0,,980021,,36a033f,"release 1.4 ECO on the routed 1.3 top (E11 rebuilt) at the repair margin of 1.3 (0.3 ns): stage setup +0.075 ns on an FFT path behind one of 35 start-driver buffers, hold +0.132 ns; 209 cells added, 110 removed, 20 resized, 0 moved, 3,007 nets rerouted; trial sign-off: slack +0.151 / +0.141 ns, frozen, equiv, rtl, clocks, electrical pass; DRC 17,440 markers inside the partitions SRAMs",0,0
F2,drx_top_eco2,sign-off,4094.48x1929.14,0.151,0,0.141,,,0,65453,979475,52.2,36a033f,"release 1.4: the ECO at a repair margin of 0.1 ns; stage setup +0.124 ns, hold +0.132 ns, no start cell resized; 174 cells added, 110 removed, 1 resized, 0 moved, 1,363 nets rerouted; signoff run --record: every check passes but the die goal (open) and DRC, which failed only on pending rows left from F1 with nothing under them; flat setup +0.050 ns, hold +0.106 ns",0,0
LG1,drx_line,final views,1000.8x1099.98,0.207,0,-0.322,,,0,24041,369143,60.8,880401d,"release 1.5 partition: the middle and lowest SRAMs one row lower, before the clock side step; fast hold -0.322 ns at the upper SRAM's read registers, whose leaves hung on a tree net routed round the stack (0.41 pF)",,0
LG2,drx_line,sign-off,1000.8x1099.98,0.227,0,0.064,,,0,25459,385649,63.0,880401d,"LG1 with clock_sides.tcl: 4 tree loads moved to their own side of the stack; signoff run --record: SIGNOFF PASS, 29 checks; make check-drc-line passes (the 1.4 partition fails it on 1,288 M2.b markers)",0,0
BT16,drx_top,routed,4094.48x1929.14,0.157,0,0.129,,,0,,,,1cdcb5a,"the 1.2 top over LG2: tree 11 levels deep; FFT banks 2 and 3 clocked 0.41 ns before the earliest register, the flat clock report failed",,0
BT17,drx_top,sign-off,4094.48x1929.14,0.187,0,0.120,,,0,,985770,,6dbab05,"BT16 with the useful-skew window: banks 2 and 3 keep their leaves; flat clock report passes (slow 2.439 to 3.088 ns, skew 0.649 ns, F3); routed stage setup +0.158 ns, hold +0.128 ns; signoff run --record: SIGNOFF OPEN, 29 checks pass, the die goal open",,0
E12,drx_top_eco,sign-off,4094.48x1929.14,0.166,0,0.120,,,0,,990270,,6dbab05,"the 1.3 ECO on BT17: four new clock leaves on three level-11 nets; 679 cells added, 322 removed, 19 resized, 0 moved, 3,575 nets rerouted; stage setup +0.132 ns, hold +0.128 ns; signoff run --record: SIGNOFF OPEN, 30 checks pass, the die goal open",,0
F3,drx_top_eco2,sign-off,4094.48x1929.14,0.166,0,0.120,,,0,66202,991030,52.8,6dbab05,"release 1.5: the 1.4 ECO on E12; stage setup +0.081 ns, hold +0.128 ns; 153 cells added, 101 removed, 2 resized, 0 moved, 947 nets rerouted; signoff run --record: every check passes but the die goal (open); flat setup +0.132 ns, hold +0.040 ns",0,0
