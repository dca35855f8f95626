run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
tile-synth-1,tile,draft of 26ff807,synthesis,,,,,,4689.3,33880,,FAIL_COUNT_WIDTH 8; 7024 registers; clock met by estimate with 3 ps
tile-place-1,tile,draft of 26ff807,placement,46.0,0.0,19.2,,,5288.5,36552,59.2,no fences; group slices away from their slots
tile-place-2,tile,draft of 26ff807,placement,39.7,0.0,13.8,,,5361.0,37723,60.0,fences per group slice; repair used barred HB1xp67
tile-place-3,tile,draft of 26ff807,placement,43.3,0.0,17.7,,,5506.9,37637,61.6,fences and barred cells; ideal clocks
tile-early-3,tile,26ff807,placement,,,,,,5506.9,37637,61.6,signoff --early: SIGNOFF PARTIAL; sdc 29 of 29 after port budgets in signoff/tile.toml
top-synth-1,top,draft of 26ff807,synthesis,,,,,,2138.5,13151,,own logic with LVT and RVT; tiles and SRAMs by their views; 4767 registers against an estimate of 28000 cells
top-synth-2,top,draft of 26ff807,synthesis,,,,,,2137.5,13096,,own logic with LVT RVT and SLVT; 4767 registers
top-place-1,top,draft of 26ff807,placement,-80.6,-630.2,38.9,,,3678.3,28624,9.5,registers on tile pin nets held above their tile; tile reset fanout worst
top-place-2,top,draft of 26ff807,placement,-168.8,-4440.8,46.8,,,,,,whole fanin and fanout cones of tile pins held above their tile
top-place-3,top,draft of 26ff807,placement,-36.8,-542.3,38.3,,,3649.9,28534,9.5,no band regions; registers drift toward the bay
top-place-4,top,draft of 26ff807,placement,-36.4,-825.1,46.8,,,3674.7,28408,9.5,registers within one cell of tile pins held above their tile; rsp_ready path worst
top-place-5,top,draft of 26ff807,placement,10.5,0.0,33.8,,,3818.1,30456,9.9,as place-4 with SLVT allowed (15.9% of instances); ideal clocks
tile-place-4,tile,draft of 26ff807,placement,,,,,,,,,stitch registers held fixed: check_placement failed (DPL-0033) and then no room at the east end with 5 band rows
tile-place-5,tile,draft of 26ff807,placement,53.5,0.0,-8.4,,,5495.1,37703,61.4,registers held in 7 rows; incoming port buffers left out so stitch_rx hold failed
tile-place-6,tile,draft of 26ff807,placement,40.7,0.0,17.2,,,5502.8,37762,61.5,ports buffered before the registers are held; outside-fence density 0.86
tile-place-7,tile,26ff807,placement,37.0,0.0,15.1,,,5525.4,37250,61.8,fences sized in height; outside-fence density 0.60; equivalence proved
top-place-6,top,26ff807,placement,20.6,0.0,34.8,,,3805.5,30308,9.9,as place-5 on the tile views written again; SLVT 16.7% of instances; ideal clocks
tile-synth-2,tile,draft of 6d8c0c9,synthesis,,,,,,4494.0,32476,,FAIL_COUNT_WIDTH 7; 6760 registers; clock missed by 73 ps by estimate before buffering
tile-route-1,tile,draft of 6d8c0c9,global route,,,,988,2180,,,,4:1 outline 186.624 x 46.656; kit straps every 5.4 um; overflow on M2 M4 M6 at every track counted; detailed route stopped with 2180 violations
tile-route-2,tile,draft of 6d8c0c9,final,13.0,0.0,-41.9,0,0,5536.7,37634,64.2,straps every 10.8 um; routed clean; port delays read before parasitics; inverter pairs at scan inputs
tile-route-3,tile,draft of 6d8c0c9,global route,,,,9,,,,,constraints read after parasitics; scan port buffers held; 9 gcells one track over at x 90 um after repair
tile-place-8,tile,draft of 6d8c0c9,placement,41.7,0.0,14.7,,,5242.5,35677,60.8,width 7; seed 7; 11 chains stitched by location; ideal clocks
tile-cts-4,tile,draft of 6d8c0c9,clock tree,-0.9,-2.9,5.0,,,5483.5,37500,63.6,523 clock buffers; skew 11.0 ps; 1317 hold buffers
tile-route-4,tile,draft of 6d8c0c9,final,-3.1,-11.6,0.4,0,0,5535.5,37875,64.2,seed 7; global route clean after repair; first routed views for the top
tile-route-5,tile,draft of 6d8c0c9,final,-2.2,-8.3,2.6,0,0,5536.0,37876,64.2,repair on extracted wires; 1692 hold buffers (2.4% of cell area)
tile-route-7,tile,6d8c0c9,final,-0.6,-1.1,6.1,0,0,5538.2,37908,64.2,constraints read on extracted wires before the routed repair; aim 6 ps; 1724 hold buffers
top-synth-3,top,draft of 647c846,synthesis,,,,,,,13078,,FAIL_COUNT_WIDTH 7; 11 tile chains and 8 top chains; 4767 registers; views of the 4:1 tile
top-place-7,top,draft of 647c846,placement,-187.9,-6722.3,23.8,,,4326.1,33150,11.5,scan swapped and 8 chains stitched by location; ties per pin; estimates by the extraction rules; routed tile views of 12:02; ideal clocks
top-route-1,top,draft of 647c846,route,,,,0,10109,,,,placed tile views; tile abstract blocks M1 to M6 over the whole tile so every stitch pin shorts
top-route-2,top,draft of 647c846,route,-521.2,-370751.8,-13.8,0,0,5509.0,47035,,abstract of real shapes; rows off the tile and SRAM edges; hold cells 8.9%
top-route-3,top,draft of 647c846,route,,,,0,124606,,,,nets of 60 um and more held to M6 and M7; M6 overfilled in the band
top-route-4,top,draft of 647c846,route,-174.8,-314890.5,-2.8,0,0,5390.3,45116,,nets of 60 um and more held to M4 to M7; hold cells 16.1% at the stitch inputs of the placed tile views
top-route-5,top,draft of 647c846,route,-130.8,-63589.8,-13.6,0,25,4500.2,35617,,routed tile views of 11:37 with an edge-detail abstract of 2 um; hold cells 2.8%
top-route-6,top,draft of 647c846,route,-213.6,-167111.5,0.4,0,49,5006.8,39748,,routed tile views of 12:02; supply via faults near the tile edges; hold cells 9.3%
top-route-7,top,647c846,route,-174.4,-80766.2,-22.4,0,0,4759.3,37573,,edge detail 0.5 um; hold repaired on global routes only; hold cells 6.1%; final layout; equivalence proved
tile-signoff-1,tile,6d8c0c9,sign-off,-1.2,-1.9,6.0,0,0,5538.2,37908,64.2,SIGNOFF FAIL; ir drop 44.0% on the bottom rails (0.6% elsewhere); setup -1.2 ps on 2 stitch_rx ports; no record row
tile-place-9,tile,draft of b2242d5,placement,,,,,,,,,M3 stubs joining the bottom rails; check_placement failed (DPL-0033) on 38 fixed stitch registers under the stubs
tile-route-8,tile,draft of b2242d5,global route,,,,61,,,,,rows from 0.54 um; M5 and M6 straps every 7.2 um; 19% of the die over after repair; flow stopped
tile-route-9,tile,b2242d5,final,8.7,0.0,3.5,0,0,5544.8,38304,65.1,rows from 0.54 um; straps every 10.8 um; ECO took out 46 hold buffers; 122 SLVT swaps; 4 scan inverter pairs made buffers
top-signoff-1,top,draft of 647c846,signoff,,,,,,,,,route-4 with the placed tile views; stopped after 28 min; placement equiv rtl lvs electrical gatesim power failed and were mended
top-signoff-2,top,647c846,signoff,-202.6,,-52.1,,,4759.3,37573,,route-7; SIGNOFF FAIL in 59 min; 23 passed with drc and lvs; routing ir slack clocks constrained levels record failed
tile-signoff-2,tile,b2242d5,sign-off,10.6,,4.2,0,,5544.8,38304,65.1,partial runs only (slack; electrical; ir); setup and hold met; ir drop 0.69% under clock buffers; whole run with --record not made
top-synth-4,top,draft of 478c7e8,synthesis,,,,,,,15237,,relay stage per tile; 5769 registers; tile views of 12:55
top-place-8,top,draft of 478c7e8,placement,-133.9,-4188.9,,,,,,,relay RTL; band and relay regions matched no cell
top-place-9,top,draft of 478c7e8,placement,-77.7,-210.7,,,,,,,band registers over their tile; relays halfway to the bay centre; freeze latch in the middle
top-place-10,top,draft of 478c7e8,placement,-65.6,-272.9,,,,,,,tile reset register halfway between the outer rst pins
top-place-11,top,draft of 478c7e8,placement,-142.1,-915.4,,,,,,,band registers put over their tile pins; core reset now worst
top-place-12,top,draft of 478c7e8,placement,-80.5,-264.7,22.7,,,,,,reset pipeline in the middle; freeze and reset nets on M5 to M7
top-place-13,top,draft of 478c7e8,placement,-69.0,-233.3,23.9,,,5017.9,38712,13.6,test-mode port budgets on shift_g0; ideal clocks
top-route-8,top,478c7e8,route,-86.5,-87658.6,-11.3,,2,5406.8,42873,,tree skew bound 40 ps; test_clk registers on one buffer; global routes -70.3 ps; hold cells 6.8%
top-route-9,top,draft of 478c7e8,route,-200.8,,0.0,,,,,,route-8 with the routed tree evened out and routed repair; dropped
top-signoff-3,top,478c7e8,signoff,-99.4,-48950,-31.6,,,5406.8,42873,,route-8; partial runs only (timing and layout groups); failed slack clocks ir; open routing constrained; passed electrical sdc exceptions placement grid macros
top-cts-1,top,draft of 1373064,cts,-81.5,,-61.1,,,,,,each tile pin on its own buffer from the tree net within 200 um nearest to the register mean less its own tree; stitch registers 54.0 ps apart at SS (17.5 before); tiles 0 and 7 later; dropped
top-cts-2,top,draft of 1373064,cts,-89.2,,-87.0,,,,,,as cts-1 with nets within 400 um and three passes corrected by the timed arrival; register mean 421 to 436 ps; stitch registers 135.4 ps apart; dropped
top-route-10,top,draft of 1373064,route,-82.8,-118331.6,-6.0,,2,5340.1,40976,,hold repaired on global routes at margin 0 on missed ends only; hold cells 5.0%
top-route-11,top,draft of 1373064,route,-85.4,-123703.1,-3.6,,2,5367.1,41339,,hold margin 6 ps on missed ends only; hold cells 5.4%
top-route-12,top,e2f8795,route,-84.8,-123726.5,-0.8,,2,5395.6,41728,,hold margin 12 ps on missed ends only; hold cells 5.9% (7.9% before); worst setup u_tile_1 to stitch_tx_1[217]; tile clock pins still late
top-signoff-4,top,e2f8795,signoff,-113.7,-19520,-14.4,,,5395.6,41728,,route-12; partial run (slack only) for the netlist and SPEF of the project checks; output setup at scan_out[4] from u_tile_0; setup -68.9 ps at cfg_valid; tiles timed by views written without their wires
handoff-1,both,d5b1cf5,hand-off,,,,,,,,,tile-route-9 and top-route-12; 21 views in 366 MB in 32 s; top views one session a corner on the final SPEF; tile views written without wires (insertion 191.5 ps against 250.0 ps at SS)
checks-1,both,c37e422,checks,-177.7,,-69.3,,,,,,tile-route-9 and top-route-12 flat; reset-x shift-sim row-skew vt-share hold-area clock-slew pass; flat-timing fails in every mode; row skew 58.9/67.3/75.7 ps at SS/TT/FF; flat port budgets count every register (106.1 ps later at SS)
top-signoff-5,top,e2f8795,signoff,-315.1,-139923,-67.4,,,5395.6,41728,,route-12; partial run (slack only) with the tile's views written in a scratch folder on the tile's SPEF (not committed); 2078 of 2181 outputs miss setup at SS; about 2000 stitch inputs miss hold at every corner
tile-cts-5,tile,draft of c40de67,clock tree,-0.6,-1.3,6.5,,,5470.4,37440,64.2,clock buffers centred on the strap columns and held; a buffer joins the fence its column lies in; ir by the sign-off script at this stage with the powers of tile-signoff-2 0.36% VDD 0.39% VSS
tile-cts-6,tile,draft of 43aba74,clock tree,,,,,,,,,M5 straps drawn again on the clock tree stage; 0.216 um with buffers on columns 0.26% VDD 0.29% VSS; 0.312 um no better; 0.216 um with buffers where the tree put them 0.56% 0.60%
tile-route-10,tile,43aba74,final,9.7,0.0,5.7,0,0,5579.5,38329,65.5,clock buffers on the strap columns; M5 straps 0.216 um; same netlist as route-9; 451 clock buffers at a median of 0.12 um from their column; views written on the final SPEF at 490af5b
tile-signoff-3,tile,43aba74,sign-off,11.8,,5.9,,0,5579.5,38329,65.5,partial run (slack electrical clocks routing ir power) on route-10; ir drop 0.24% VDD 0.25% VSS; power 4.10 mW; pending ir rows removed
tile-signoff-4,tile,draft of 578e446,sign-off,,,,,,,,,tile_shift.toml partial run (power ir) on route-10; refused: the shift run's clk at 0.714 ns against the shift mode's 10 ns
tile-signoff-5,tile,578e446,sign-off,,,,,,,,,tile_shift.toml partial run (power ir) on route-10 with +period_ns=10; shift window 1250 to 2245 ns; power 2.82 mW; ir drop 0.08% VDD 0.15% VSS
tile-signoff-6,tile,43aba74,sign-off,,,,,,,,,partial run (ir) on route-10 with the pending ir rows removed; PASS 2 of 2; 0.24% VDD 0.25% VSS
top-route-17,top,draft of e8908a7,route,-57.0,-69123.1,-12.8,,,5267.8,40668,,root delay buffers against the builder's tile trees; tile views without wires; hold cells 5.0%
top-route-18,top,draft of e8908a7,route,-41.2,-32917.6,-20.8,,,5648.3,41444,,BUFx12f_SL outgoing stitch port buffers; new placement; tile views without wires; hold cells 7.4%
top-route-19,top,draft of e8908a7,route,-41.6,-30172.6,-19.9,,,5636.7,41189,,buffers ahead of early tiles; tile views without wires; hold cells 7.1%
top-route-20,top,draft of e8908a7,route,-60.2,-63104.0,-9.7,,,5648.7,42017,,BUFx4f_SL incoming stitch port buffers; new placement; register mean 560 ps; tile views without wires; hold cells 8.4%
top-route-21,top,draft of e8908a7,route,-47.5,-43711.0,-21.1,,,5512.7,40083,,equal 630 um trunks for the four tile pairs; one buffer for each port clock; multiplexer drivers; tile views without wires; hold cells 6.1%
top-route-22,top,draft of e8908a7,route,-37.2,-52000.3,-31.5,,,5564.4,39981,,trunks on M6 and M7; tile views without wires; hold cells 5.9%
top-route-23,top,draft of e8908a7,route,-63.4,-39085.2,-23.7,,,5558.5,40841,,balance judged on global routes; tile views without wires; hold cells 6.9%
top-route-24,top,draft of e8908a7,route,-204.3,-187752.2,-11.0,,,5550.8,41329,,tile-route-9 views on the tile's SPEF (insertion 250.0 ps at SS); stitch windows negative at SS and FF; hold cells 7.5%
top-route-25,top,draft of e8908a7,route,-203.0,-202214.0,-3.2,,,5513.4,40820,,repair stage on the extracted routes; global-route hold margin 6 ps; hold cells 6.8%
top-route-26,top,draft of e8908a7,route,-250.7,-188532.4,0.7,,,5541.9,41211,,constraints read again once wires exist; worst path relay 7 to the tile bus return gate; hold cells 7.2%
top-route-27,top,draft of e8908a7,route,-183.1,-240988.7,-19.3,,,5604.6,41521,,BUFx24 root and BUFx12f tree cells; BUFx24 trunk every 150 um; balance stopped after 8 rounds; hold cells 8.2%
top-route-28,top,draft of e8908a7,route,-258.6,-353211.3,-19.8,,,5836.7,44359,,as route-27 with the BUFx12f trunk balanced to the end; 5495 hold cells on outgoing stitch paths; hold cells 11.6%
top-route-29,top,draft of e8908a7,route,-195.9,-181238.4,-5.1,,,5502.2,40674,,builder's tree cells; global-route hold margin 3 ps; repair stage cuts wires at 150 um; hold cells 6.7%
top-signoff-6,top,e2f8795,signoff,,,,,,,,,route-12; partial run of ir only; drop VDD 2.27% (14.3 mV) and VSS 1.67% (10.5 mV) at the fail log SRAM
top-route-13,top,8d7824d,route,-73.5,-135314.4,-25.7,,0,5412.7,42126,,14 M5 straps of each rail over each SRAM; M8 at 5.2 um over the die; M9 straps 0.8 um off the west edge; tile view with its edge shapes as drawn; register tree 95 ps deeper at FF; worst hold stitch_tx_6[254] at FF
top-route-14,top,draft of 8d7824d,route,-93.8,-120608.9,-21.1,,0,5301.3,40812,,grid of route-13 with the tile view of route-12; scratch copy on one thread; tree as deep as route-13
top-route-15,top,draft of 8d7824d,route,-111.4,-115592.7,-16.4,,0,5308.6,41439,,route-12 with only the M9 straps 0.8 um east; scratch copy on one thread; tree as deep as route-13
top-route-16,top,e5a9190,route,-84.8,-123726.5,-0.8,,2,5395.6,41728,,route-12's scripts with the floorplan made again on one thread; same tree and figures as route-12
top-signoff-7,top,8d7824d,signoff,,,,,0,,,,route-13; partial runs of ir and routing and of placement grid and macros; drop VDD 1.39% (8.78 mV) and VSS 0.88% at the fail log SRAM; routing 0 markers 0 shorts 0 opens; all passed; both pending rows removed
tile-signoff-7,tile,0b7416f,sign-off,11.8,,5.9,,0,5579.5,38329,65.5,whole run on route-10; SIGNOFF PASS; 27 passed; ir 0.24% VDD 0.25% VSS; coverage 100% lines 99.4% branches; mutants 28 of 30 and 18 of 20; power 4.10 mW; 12.5 min on 8 threads
top-route-30,top,88012cb,route,-256.8,-180365.3,-20.9,,0,5551.7,40706,,flow of route-29 on tile-route-10 and its views on wires; whole flow in 3.8 min on 8 threads; hold cells 7.7%
top-route-31,top,f66676e,route,-406.2,-227813.7,0.8,,0,5695.7,42578,,route-30 with the supply grid of top-route-13 (dense M5 over the SRAMs; M8 at 5.2 um); register mean 588.7 ps at SS; worst g_relay[0] evt_valid into the fail log writer's event gate; hold cells 9.4%; whole sign-off top-signoff-8 stopped after 25 minutes when route-32 replaced this layout
top-signoff-9,top,e2f8795,signoff,-315.1,-139923,-67.4,,,5395.6,41728,,route-12; partial run (slack only) with the tile's views rewritten on its wires; netlist and SPEF of checks-2 and checks-3; figures as top-signoff-5; core_clk reference mean 432.2 ps at SS
checks-2,both,99adec6,checks,-195.6,,-69.5,,,,,,tile-route-9 and top-route-12 flat; flat-timing only; port budgets from the top's own registers (mean 431.5 ps at SS against 538.1 over every register); fails in every mode; port paths 15 to 74 ps below top-signoff-9 by the router's timer
checks-3,both,99adec6,checks,-129.1,,-70.0,,,,,,checks-2 under OpenSTA's sta (one thread a session); the top's port paths within 0.8 ps of top-signoff-9 in func and capture and 6.1 ps in shift; stitch setup -104.8 ps and hold -70.0 ps at SS
tile-signoff-8,tile,8ae1190,sign-off,,,,,,,,,tile_shift.toml partial run (power ir) on route-10 with the configuration that includes tile.toml; shift window 1250 to 2245 ns; power 2.82 mW; ir drop 0.08% VDD 0.15% VSS
tile-signoff-9,tile,ff9d140,sign-off,,,,,,,,,partial runs (lock design bench; mutants; coverage) for the bench's mutant checks; bench 15 of 15 in 9.3 s of simulation; mutants all 30 of 30 and control 20 of 20 (from 28 and 18); lines 100% branches 99.4%
top-signoff-13,top,ff9d140,signoff,,,,,,,,,partial runs (lock design bench; mutants; coverage) for the bench's mutant checks; bench 16 of 16 in 9.0 s of simulation; mutants all 29 of 30 and control 19 of 20 as before; lines 99.6% branches 99.3%
top-signoff-8,top,f66676e,signoff,-433.6,-57270,-11.4,,,5695.7,42578,,route-31; whole run stopped after 25 min (slack failed; lvs power coverage macros gatesim routing ir and others passed before the stop); output setup -339.4 ps at scan_out[3] from u_tile_0 in func; hold -11.4 ps at FF on 1203 relay to band paths
top-route-32,top,6cc9174,route,-223.6,-252988.4,-26.8,,0,5695.7,42095,,scan outputs bounded in the flow as in func; repair on the extracted routes for setup at SS and hold at FF; built at 6 threads twice with the same DEF; the flow's own two-corner figures; hold cells 9.1%
top-signoff-10,top,6cc9174,signoff,-208.8,-29470,-7.5,,,5695.7,42095,,route-32 (built as x_f1 before the commit); partial run (slack only); output setup -150.4 ps at stitch_tx_1[225]; setup -208.8 ps at u_reset_sync.tile_pipe[2] into u_tile_0 rst; hold -7.5 ps at FF on 390 relay to fail log paths
top-signoff-11,top,6cc9174,signoff,-208.8,-29470,-7.5,,0,5695.7,42095,,whole run on route-32 in 41.6 min on 8 threads; 26 passed incl. drc lvs equiv crossings gatesim routing ir power coverage mutants; failed slack; open clocks (slew 83.1 ps at TT on 14 pins); levels and record failed only on stale pending rows; ir 1.39% VDD; power 66.2 mW; mutants 29 of 30 and 19 of 20; coverage 99.6% and 99.3%
top-signoff-12,top,6cc9174,signoff,,,,,,,,,top_shift.toml partial run (power ir) on route-32; shift window 256 to 1255 ns; power 54.5 mW; ir drop 0.99% VDD 0.63% VSS
checks-4,both,6cc9174,checks,-210.5,,-7.9,,,,,,make project-checks on the layouts of top-signoff-11 and tile-signoff-7; reset-x shift-sim row-skew vt-share clock-slew pass; hold-area fails (top 9.14%); flat timing in OpenSTA fails func at SS TT FF and shift and capture at FF (hold -7.5 ps); row skew 27.4/21.4/18.6 ps; SLVT 8.67%
top-signoff-14,top,1f14665,signoff,-208.8,-29470,-7.5,,,5695.7,42095,,route-32; partial run (slack clocks levels record) with the rewritten pending rows; slack and clocks OPEN; levels and record PASS; SIGNOFF PARTIAL
tile-route-11,tile,draft of 3421186,final,11.3,0.0,5.8,,,5443.0,37187,63.9,SLVT clock tree with a BUFx24 root; insertion 163.1 ps at SS and 108.0 ps at FF in the views (from 246.2 and 138.9); hold buffers 1067 (1.7%)
tile-route-12,tile,3421186,final,12.6,0.0,4.7,,,5458.8,37411,64.0,as route-11 with SLVT hold buffers; median setup arc of stitch_rx -25.5 ps at SS (from -15.2); hold buffers 1305 (2.1%)
tile-signoff-10,tile,3421186,sign-off,26.0,,4.2,,0,5458.8,37411,64.0,whole run with --record on route-12 in 13 min; 27 passed; ir 0.24% VSS; power 3.96 mW; mutants 30 of 30 and 20 of 20; coverage 100% and 99.35%; a run just before without --record failed only record (area and power down by over 2%)
tile-signoff-11,tile,3421186,sign-off,,,,,,,,,tile_shift.toml partial run (power ir) on route-12; power 2.80 mW; ir drop 0.07% VDD 0.19% VSS
top-route-33,top,draft of 512ebc9,groute,-56.6,,-3.2,,,,,,tile route-12 views and a reset register for each tile on the flow of route-32; register mean 517.4 ps at SS
top-route-34,top,draft of 512ebc9,groute,-41.2,,-18.7,,,,,,register tree of BUFx24 and BUFx12f SLVT; BUFx24 trunk every 150 um; mean 507.8 ps
top-route-35,top,draft of 512ebc9,groute,-37.8,,-23.1,,,,,,BUFx24 trunk every 150 um alone; mean 516.4 ps; trunk as slow as BUFx12f every 100 um
top-route-36,top,draft of 512ebc9,groute,-46.8,,-15.7,,,,,,group clocks from one buffer; balance on the average of SS and FF; mean 515.8 ps; tiles 6 to 27 ps late at FF once routed
top-route-37,top,draft of 512ebc9,groute,-55.7,,-15.7,,,,,,as route-36 with trunk stages every 75 um; SS to FF swing 8 ps; mean 543.2 ps
top-route-38,top,draft of 512ebc9,groute,-47.1,,-10.8,,,,,,as route-36 with SLVT hold cells; mean 515.1 ps
top-route-39,top,draft of 512ebc9,eco,-231.2,,2.0,,,,,,as route-38 with the strong register tree (groute -37.9 and -6.9); the routed hold step's slew repair lost 231 ps at SS on a relay wire
top-route-40,top,draft of 512ebc9,eco,-301.0,,2.1,,,,,,stitch nets left out of hold repair until the extracted routes (groute -35.7 and -31.8); routed hold step padded incoming stitch paths 12 to 26 ps over; stitch windows measured on its routes
top-route-41,top,draft of 512ebc9,eco,-209.1,,2.1,,,,,,as route-40 with trunk stages every 75 um; mean 535.6 ps
top-route-42,top,draft of 512ebc9,groute,-24.0,,-13.9,,,,,,trunk wires at twice width and spacing with BUFx24 every 150 um; first pair 29 to 42 ps late once routed
top-route-43,top,draft of 512ebc9,groute,-17.1,,-6.1,,,,,,as route-42 with BUFx12f every 100 um; first pair 34 to 43 ps late once routed
top-route-44,top,512ebc9,final,-88.2,-68237.6,1.6,,,5692.2,41397,,committed flow of this round with the test-mode budgets of route-32; hold cells 7.6%
top-route-45,top,bb87042,final,-53.2,-61520.6,1.4,,,5747.5,41365,,stitch bundles budgeted against the facing tile's group in the test modes; hold cells 7.4%
top-signoff-15,top,bb87042,signoff,-259.6,-37460,-10.6,,,,,,route-45; partial run (slack); setup -259.6 ps on scan_in[86] into tile 7 and -45.3 ps on the stitch inputs; hold -10.6 ps at FF on 1064 stitch inputs; outgoing stitch ports met
top-route-46,top,feeb484,final,-84.6,-134580.6,2.2,,,5638.2,41974,,scan inputs bounded in the flow; incoming stitch paths with a -10 ps minimum delay in the flow; hold cells 8.9%
top-signoff-16,top,feeb484,signoff,-85.9,-123700,-9.9,,,,,,route-46; partial run (slack); setup -85.9 ps at SS on stitch_rx_4[211] into u_tile_4, 2095 ends; hold -9.9 ps at FF on 43 relay ends; stitch hold met; outgoing stitch ports met
top-route-47,top,f3cd480,final,-68.9,-89642.5,1.9,,0,5650.7,42597,,link inputs 40 ps tighter in the flow; test-mode stitch budgets with group 0's latency added; hold cells 9.2%; the layout of the whole run top-signoff-18
top-signoff-17,top,feeb484,signoff,-85.9,-123700,-9.9,,,5638.2,41974,,whole run on route-46 stopped before drc; slack failed on the stale output_setup row; clocks failed on the stale slew row (slew now met); sdc failed: test-mode budgets of bundles 0 and 1 against group 3 read as [-0.549 0.451] ns; lvs routing ir power gatesim coverage passed
top-signoff-18,top,f3cd480,signoff,-60.3,-66280,-10.7,,0,5650.7,42597,,whole run on route-47 in 24 min; OPEN (slack); 28 passed; power 65.9 mW; ir 1.39%; clock slew 45.4 ps at TT
top-signoff-19,top,f3cd480,signoff,,,,,,,,,top_shift.toml partial run (power ir) on route-47; power 53.95 mW; ir drop 0.99% VDD 0.63% VSS
checks-5,both,f3cd480,checks,-58.6,,-10.7,,,,,,layouts of top-signoff-18 and tile-signoff-10; vt-share fails (top 46.42% SLVT from SLVT hold cells); hold-area fails (9.16%); flat timing func SS -58.6 and FF hold -10.7; shift and capture refused the group clocks without top registers
top-route-48,top,draft of 5c890e2,eco,-294.8,,-0.3,,,,,,LVT hold cells; the routed setup step strung BUFx2 cells on tile 0's relay wire; SLVT share 30.2%
top-route-49,top,5c890e2,final,-81.0,-96252.9,2.2,,0,5719.1,43571,,LVT hold cells; routed setup step on BUFx4 and up (setup step ends -41.4); hold cells 10.2%; SLVT share 30.0%; the layout of record
top-signoff-20,top,c2cd1d4,signoff,-73.1,-72480,-9.8,,0,5719.1,43571,,whole run with --record on route-49 in 28 min; OPEN (slack); 28 passed; power 65.70 mW; ir 1.39% VDD; clock slew 45.6 ps at TT; mutants 29 of 30 and 19 of 20; coverage 99.59% and 99.31%
top-signoff-21,top,c2cd1d4,signoff,,,,,,,,,top_shift.toml partial run (power ir) on route-49; power 53.75 mW; ir drop 0.99% VDD 0.63% VSS
checks-6,both,c2cd1d4,checks,-69.7,,-9.8,,,,,,layouts of top-signoff-20 and tile-signoff-10; reset-x shift-sim row-skew vt-share clock-slew pass; hold-area fails (top 10.25%); flat timing func SS -69.7 and FF -9.8; shift FF hold -5.4; capture FF hold -9.8; row skew 28.0/21.9/19.8 ps; SLVT top 30.0%
top-route-50,top,draft of 7a6eabd,final,-76.1,-119669.0,2.1,,0,5738.1,43353,,tiles balanced at FF 8 ps before the mean; SRAMs on their own clock buffers; hold cells 9.9%; dropped
top-slack-50,top,draft of 7a6eabd,signoff,-81.0,,-12.2,,,,,,slack check alone on route-50; relay of tile 0 -81.0 ps; stitch inputs -71.9 ps; hold 54 ends
top-route-50t,top,draft of 676a12b,final,-83.3,-96419.2,-6.0,,0,5502.8,40198,,route-50 with the trim stage on exact wires; 3180 and 196 hold cells taken out; hold cells 6.0%
top-slack-50t,top,draft of 676a12b,signoff,-80.8,,-0.7,,,,,,slack check alone on route-50t; hold -1.2 ps at SS and -0.7 ps at FF on one end each
top-route-51,top,draft of 676a12b,final,-81.1,-89895.4,-9.5,,0,5425.3,39604,,clocks of route-49 with the trim stage; 4078 of 7789 hold cells out; hold cells 5.4%
top-slack-51,top,draft of 676a12b,signoff,-73.1,,-3.8,,,,,,slack check alone on route-51; 2103 setup ends; hold one end (fail log SRAM)
top-route-52,top,ad05d58,final,-78.5,-91138.3,-5.9,,0,5396.4,39299,,as route-51 with ICGx4 SLVT clock gates and SRAM clock buffers; hold cells 5.0%
top-slack-52,top,ad05d58,signoff,-78.3,,-1.5,,,,,,slack check alone on route-52; 2077 setup ends; hold 15 ends within 1.5 ps; incoming windows about 4 ps better
top-route-53,top,draft of 187c8cd,final,-82.7,-87301.4,-6.2,,0,5955.1,42321,,RTL 609dfff with two relay stages at thirds from the bay's edge; hold cells 5.7%
top-slack-53,top,draft of 187c8cd,signoff,-72.2,,-0.07,,,,,,slack check alone on route-53; relay of tile 0 into the run sequencer -7.6 ps; hold one end
top-route-54,top,d58cfac,final,-94.4,-107760.3,-2.0,,0,5903.7,42241,,relay stages at thirds from the bay's middle; hold cells 5.3%
top-slack-54,top,d58cfac,signoff,-91.2,,0.0,,,,,,slack check alone on route-54; setup misses only on the 2048 incoming stitch paths; hold met in every mode; tiles 2 to 5 at +32 to +38 ps from the mean at FF
top-route-55,top,1321473,final,-77.9,-91538.6,-6.6,,0,5976.1,43530,,clock balance again on exact wires after routing; tiles at +3.2 to +9.9 ps from the mean at FF; hold cells 6.5%
top-slack-55,top,1321473,signoff,-75.0,,0.6,,,,,,slack check alone on route-55; setup misses only on the 2048 incoming stitch paths (79.7 ns in all); hold met
tile-signoff-12,tile,1bfed52,signoff,26.0,,4.2,,0,,37411,64.0,make signoff from a clean checkout with --record; layout byte-identical to tile-route-12; SIGNOFF PASS; 26 passed; power 3.93 mW; ir 0.24%; mutants 30 of 30 and 20 of 20; coverage 100% and 99.35%
tile-signoff-13,tile,1bfed52,signoff,,,,,,,,,tile_shift.toml partial run (power ir) in make signoff; power 2.74 mW; ir drop 0.19%
top-signoff-22,top,1bfed52,signoff,-75.0,-79720,0.6,,0,5976.1,43530,,make signoff from a clean checkout with --record on route-55 rebuilt byte for byte in 24 min; OPEN (slack); 27 passed; only the 2048 incoming stitch paths miss; power 66.33 mW; ir 1.40% VDD; clock slew 32.6 ps at TT; mutants 29 of 30 and 19 of 20; coverage 99.59% and 99.32%
top-signoff-23,top,cadf5a4,signoff,,,,,,,,,top_shift.toml partial run (power ir) on route-55 after the workload's bench run name was corrected (the run in make signoff stopped on the old name); power 53.74 mW; ir drop 0.99% VDD 0.63% VSS
ci-1bfed52,both,1bfed52,ci,,,,,,,,,.ci/run on a clean checkout; 17 passed 0 failed in 20 min; tile and top DEFs byte-identical to tile-route-12 and top-route-55
handoff-2,both,cd90347,handoff,,,,,,,,,make handoff on the layouts of make signoff (tile-route-12 and top-route-55); HANDOFF PASS; 29 views; pin order check passed; 61 files in the manifest
checks-7,both,1bfed52,checks,-771.0,,-1.1,,,,,,project checks of make signoff on the layouts of tile-signoff-12 and top-signoff-22; reset-x shift-sim row-skew vt-share hold-area clock-slew pass; flat timing fails: func SS -73.3 and FF hold -1.1 (stitch inputs), capture SS -771.0 and TT -47.9 (scan_en into tile 2's clock gates); row skew 20.7/15.0/15.2 ps; SLVT top 22.8%; hold cells top 6.49%; chains 614 to 689
ci-0c7b2ad,both,0c7b2ad,ci,,,,,,,,,.ci/run on a clean checkout after the records of make signoff; 17 passed 0 failed in 15 min; top DEF byte-identical to top-route-55
top-signoff-24,top,cbb3841,signoff,,,,,,,,,partial runs (lock design bench mutants; coverage) with the SRAM models of tb/models and bist_fault after packets; bench 16 of 16 in 12.0 s of simulation; mutants all 30 of 30 (from 29) and control 19 of 20; mutant 5 caught; lines 99.84% branches 99.55%; gatesim not run
tile-route-13,tile,draft of a7bae8f,final,12.8,0.0,6.1,,,5494.7,37759,64.5,first stitch branch: two BUFx24 at the clock pin with spines 0.216 um on M5 and 0.16 um on M6; port registers 88 to 98 ps at SS on the router's extraction and 104 to 134 ps on the sign-off's; tree skew bound 40 ps; hold bought after routing only; 1459 hold buffers 2.21%
tile-signoff-14,tile,draft of a7bae8f,signoff,,,-14.9,,,,,,whole run on route-13; FAIL slack (hold FF stitch_rx[244] to u_group[7].u_compare.received[20]; 154 ends) clocks (384 of 656 port registers off the mean at SS) sdc (stitch budgets against the mean); the sign-off reads the wide spines at the least width
tile-cts-7,tile,draft of a7bae8f,clock tree,,,,,,,,,branch trials on the placement of route-13 read on the sign-off's extraction (mean of early and late at SS): two BUFx24 at the pin 103 to 133 ps; one at the pin to two at the south edge 100 to 126; two at the south edge on the pin's net 84 to 111; the same with weaker leaves near the middle 100 to 111; roots at the halves' centres 122 to 130; a near and a far root per half 93 to 116
tile-route-14,tile,a7bae8f,final,14.2,0.0,5.0,,,5457.6,37360,64.0,stitch branch as built: the pin's net down the middle to two BUFx24 at the south edge and leaves sized by distance; port registers 91 to 122 ps at SS (early to late) and 55 to 87 at FF; other registers 172.4 ps at SS; 1263 hold buffers 1.99%; SLVT 7.7%; rebuilt byte for byte from a7bae8f
tile-signoff-15,tile,draft of bf092a2,signoff,34.3,,4.6,,0,,37360,64.0,whole run on route-14 with the stitch budgets from a port register; FAIL clocks (512 of 656 port registers off the mean at SS) and sdc (stitch budgets 61 ps short against the mean); slack 45 of 45
tile-signoff-16,tile,draft of bf092a2,signoff,34.3,,4.6,,0,,37360,64.0,whole run on route-14 with --record; port registers under timing.offset and stitch budgets against the mean less 70 ps; SIGNOFF PASS; 27 passed; power 3.90 mW; ir 0.35% VSS at clkbuf_stitch_east; clock slew 50.6 ps at TT
tile-signoff-17,tile,bf092a2,signoff,34.3,,4.6,,0,,37360,64.0,tile_shift.toml whole run on route-14; FAIL record only (no tile_shift row in runs/signoff.csv); 27 passed; power 2.74 mW
tile-signoff-18,tile,bf092a2,signoff,34.3,,4.6,,0,,37360,64.0,tile_shift.toml whole run on route-14 with --record (first rows for tile_shift in runs/signoff.csv); SIGNOFF PASS; 27 passed; power 2.74 mW; ir 0.17% VSS
top-groute-56,top,18e902f,global route,,,,,,,,,route stage of the release's clock tree stage (top-route-55's placement) run again to write its stitch paths; worst bit at each tile's best skew -23.3 to -25.7 ps
top-cts-56,top,draft of 2fee3dc,clock tree,,,,,,,,,trunks of BUFx24 every 160 um; latest stitch registers +97.3 ps from the register mean before balance against +85.7 on the release; 29 ps slower than BUFx12f every 100 um; rejected
top-groute-57,top,2fee3dc,global route,,,,,,,,,trunks of BUFx12f every 140 um with a BUFx24 split and balance on the stitch registers' own latency; 4 root delay cells against 9; trunks 0.33 to 0.35 ps per um at SS; worst bit at best skew -19.7 to -23.6 ps
top-cts-57,top,draft of 2fee3dc,clock tree,,,,,,,,,clock wires priced at M5 for the tree builder; register mean 482.4 ps at SS before balance against 404.7; trunks 0.49 to 0.52 ps per um; rejected
top-groute-58,top,draft of 446ca6b,global route,,,,,,,,,register tree root behind a BUFx12f 60 um away with both nets on M4; no root delay cell; worst bit at best skew -12.4 to -16.2 ps
top-groute-59,top,draft of 446ca6b,global route,,,,,,,,,clock tree stage aiming the tiles 13 ps before the mean at FF with root delay cells; worst bit at best skew -17.8 to -22.1 ps; rejected
top-slack-56,top,draft of 446ca6b,signoff,-66.1,,0.6,,,,,,slack check alone on the whole flow with the ECO aim 20 ps after the mean at FF; worst bits -26.6 to -38.1 ps; at best skew -6.8 to -11.3 ps with the tiles 27 to 38 ps too late
top-slack-57,top,draft of 446ca6b,signoff,-34.9,,-0.3,,,,,,ECO aim 8 ps before the mean at FF; 2 root buffers; hold -0.3 ps on 37 incoming stitch ends; worst bits -12.0 to -19.7 ps; at best skew -10.1 to -15.3 ps
top-slack-58,top,draft of 446ca6b,signoff,-48.6,,-0.1,,,,,,ECO choosing each tile's best skew on its own exact wires; planned -33 ps realized about -20 ps; worst bits -8.5 to -25.3 ps; rejected
top-slack-59,top,draft of 446ca6b,signoff,-61.2,,-0.8,,,,,,a second ECO clock round after hold repair; tiles at best skew but hold cells over-padded; rejected
top-slack-60,top,draft of d9a4807,signoff,-69.4,,-1.2,,,,,,tile on its stitch branch (tile-route-14) with the same top flow; register tree 56 ps slower on the new placement; tiles took up to four delay buffers; worst bit at best skew -20.9 to -30.9 ps
top-slack-61,top,draft of d9a4807,signoff,-86.1,,1.1,,,,,,as top-slack-60 without the register tree's wire loop; worst bit at best skew -27.8 to -34.3 ps; the branch was taken out of the flow
top-slack-62,top,36ef180,signoff,-36.8,,0.3,,,,,,release tile; trunks; wire loop; ECO aim 8 ps before the mean at FF; last hold repair allowed to take setup; 2048 incoming stitch ends miss (33.4 ns in all); worst bits -11.9 to -19.4 ps; at best skew -10.0 to -15.2 ps
top-signoff-25,top,ef24c53,signoff,-75.0,-79720,0.6,,,,,,partial run (slack electrical sdc constrained exceptions) on route-55 rebuilt at ef24c53 (43530 cells and 5976.1 um2 as recorded); OPEN (slack); 4 passed; scan_en reaches the tile pins 0.47 to 3.43 ns after the port at SS
top-route-56,top,1d52752,final,-75.6,-85496.7,-9.7,,0,6011.8,43739,,scan_en on a buffered spine with a tap per tile pair and its buffers named like their nets; slack check alone: setup -55.8 ps over 2049 ends and hold -0.7 ps at FF on 4 incoming stitch ends of tile 1; the spine's wires were lost from the extracted parasitics
top-route-57,top,draft of 5861d99,final,-75.6,-85496.7,-9.7,,0,6011.8,43739,,route-56 with the spine's buffers named apart from their nets; tile pins 195 to 492 ps after the port at SS; far tap inputs see edges up to 211 ps
top-route-58,top,5861d99,final,-83.5,-109892.2,-15.6,,0,6015.5,43342,,spine stages at most 80 um apart and band buffers beside the tile pins; tile pins 201 to 480 ps after the port at SS; spine edges at most 130 ps; hold cells 6.2%
top-slack-63,top,5861d99,signoff,-58.2,,1.1,,,,,,slack check alone on route-58; setup misses only on 2031 incoming stitch paths (71.3 ns in all); hold met in every mode; capture +247.5 ps at SS from scan_en
top-signoff-26,top,5861d99,signoff,-58.2,-71290,1.1,,,,,,partial run (slack electrical sdc constrained exceptions) on route-58; FAIL (sdc): scan_en's minimum read 0.16 ns after the mean in capture at SS; electrical constrained exceptions pass
top-signoff-27,top,2e686b7,signoff,-58.2,-71290,1.1,,,,,,partial run (slack electrical sdc constrained exceptions) on route-58 with scan_en's minimum less group 3's clock-cell latency; OPEN (slack); 4 passed; capture +246.7 ps at SS from scan_en
checks-8,both,2e686b7,checks,-57.1,,-1.0,,,,,,flat timing alone on route-58 (exports of top-slack-58) and tile-route-12; capture and shift pass at every corner (capture setup +246.7 +562.4 +682.2 ps); func SS setup -57.1 and FF hold -1.0 on incoming stitch paths; scan_en hold into tiles 6 and 7 +507.7 ps at SS and +342.2 ps at FF
top-slack-64,top,165fa69,signoff,-34.3,,0.4,,,,,,slack check alone on the layout with the trunks, the wire loop, the early balance and the scan_en spine (build t10); 1704 of 2048 incoming stitch ends miss, 20.8 ns in all; worst bits -9.0 to -16.7 ps; at best skew -4.8 to -9.7 ps
tile-signoff-19,tile,165fa69,signoff,26.0,,4.2,,0,5458.8,37411,64.0,whole run on tile-route-12 rebuilt byte for byte; SIGNOFF PASS; 28 passed; power 3.93 mW; ir 0.24%; mutants 30 of 30 and 20 of 20; coverage 100% and 99.35%
tile-signoff-20,tile,165fa69,signoff,26.0,,4.2,,0,5458.8,37411,64.0,tile_shift.toml whole run on tile-route-12; SIGNOFF PASS; 28 passed; record passed on the shift rows of runs/signoff.csv; power 2.74 mW; ir 0.19%
top-signoff-28,top,165fa69,signoff,-34.3,-20840,0.4,,0,5992.5,43077,,whole run with --record on the layout of top-slack-64; FAIL levels (the tile's run beside it was partial, so no run had judged the tile's GDS) and OPEN slack; 27 passed; power read without the tiles' own (34.76 mW); ir 1.39%; clock slew 32.5 ps; mutants 30 of 30 and 19 of 20; coverage 99.84% and 99.55%; drc on 471 of 2355 windows
top-signoff-29,top,165fa69,signoff,,,,,,,,,power ir levels again with --record against the tile's whole run tile-signoff-19; all pass; power 66.23 mW; ir 1.40% VDD and 0.89% VSS at the fail log SRAM
top-signoff-30,top,165fa69,signoff,,,,,,,,,top_shift.toml partial run (power ir) on the layout of top-signoff-28 against the tile's whole run; power 53.77 mW; ir 0.99% VDD and 0.63% VSS at the fail log SRAM
checks-9,both,165fa69,checks,-31.3,,-1.7,,,,,,project checks on the layouts of tile-signoff-19 and top-signoff-28; reset-x shift-sim row-skew vt-share hold-area clock-slew pass; flat timing fails only in func (SS -31.3 and FF hold -1.7 on the incoming stitch paths); shift and capture met at every corner; scan_en worst setup +188.5 ps at SS; row skew 23.9/17.5/16.0 ps; SLVT top 23.7%; hold cells top 6.06%; chains 614 to 689
ci-1b67e66,both,1b67e66,ci,,,,,,,,,.ci/run on a clean checkout; 17 passed 0 failed in 17 min
top-slack-65,top,draft of 071e466,signoff,-24.2,-11300,0.3,,,,,,slack check alone on the layout of top-slack-64 (build t10) with its ECO run again and the incoming stitch paths' hold cells fitted among the delay buffers of three thresholds; 1468 ends miss; worst bits at best skew -4.8 to -9.6 ps
top-slack-66,top,draft of 071e466,signoff,-23.5,-10210,1.4,,,,,,as top-slack-65 with whole incoming paths fitted: hold cells go where the end keeps its target and the port buffer takes buffers of up to six fingers; 1414 ends miss; at best skew -4.4 to -9.2 ps
top-slack-67,top,draft of 071e466,signoff,-21.9,-7820,1.4,,,,,,as top-slack-66 with hold cells going where the port buffer can make up 3 ps and the ends left short repaired; 1326 ends miss; at best skew -4.4 to -9.4 ps; best skews 2.3 ps early to 7.5 ps late
top-slack-68,top,draft of 071e466,signoff,-20.7,-6190,1.4,,,,,,as top-slack-67 with 5 ps; 1265 ends miss; at best skew -4.4 to -9.6 ps; the trim of commit 071e466
top-slack-69,top,draft of 20ada76,signoff,-22.1,-7600,1.5,,,,,,fitted trim with each tile aimed at its own best skew read on the routes before the repairs; buffers chosen for the aims alone (one root buffer) and each tile's clock driver swapped after; tiles 2 and 3 left 5.5 ps late at FF; at best skew -3.0 to -7.6 ps
top-slack-70,top,draft of 20ada76,signoff,-18.4,-11010,1.5,,,,,,as top-slack-69 with buffers chosen for the room of the drivers and the fewest root buffers within 2 ps (three root buffers); 1713 ends miss; at best skew -4.5 to -11.7 ps
tile-route-15,tile,draft of 20ada76,final,25.7,0.0,4.4,,,5450.4,37320,63.9,trial: the ECO stage takes hold buffers off the incoming stitch paths while the tile's own hold at FF stays at 5 ps; 120 buffers went; 1214 hold buffers; route stage byte for byte that of tile-route-12; not in the flow
tile-signoff-21,tile,draft of 20ada76,signoff,34.3,,3.8,,,,,,slack check alone on tile-route-15; pass (45 of 45)
top-slack-71,top,draft of 20ada76,signoff,-43.8,-18950,2.0,,,,,,top synthesized and placed again around the views of tile-route-15 (build t14); third pair 20 ps late at the clock tree stage; the clock round's aims clipped at 30 ps; worst bits at best skew -0.8 to -16.0 ps
top-slack-72,top,draft of 20ada76,signoff,-27.2,-20800,1.7,,,,,,as top-slack-71 with aims up to 60 ps: four root buffers and up to two more tile buffers; 1972 ends miss; at best skew -5.6 to -21.7 ps
top-slack-73,top,20ada76,signoff,-14.5,-5350,1.4,,,,,,release tile; layout of top-slack-64 with the ECO of commit 20ada76 (build t17): fitted trim and buffers chosen by the window that they leave the worst tile (two root buffers; four tile buffers out); 1217 of 2048 incoming ends miss; as built -6.1 to -14.5 ps per tile; at best skew -1.7 to -9.7 ps, every tile's best skew 3.3 to 4.4 ps later
top-slack-74,top,draft of 20ada76,signoff,-23.0,-7830,1.3,,,,,,as top-slack-73 with a second clock round on the repaired wires (drivers only) and a third trim round; aims read 3.5 to 4.5 ps later as the sign-off does but the fit bought the hold back with RVT port buffers; not in the flow
top-slack-75,top,draft of b4c9bb0,signoff,-27.5,-7080,0.6,,,,,,as top-slack-74 with RVT taken out of the port buffer's menu; without the second clock round that menu changes nothing on top-slack-73 (final DEF byte for byte the same); the second round stays out of the flow
top-route-59,top,b4c9bb0,final,-42.4,-64094.6,-20.7,,0,5939.3,42923,,make top-gds from synthesis at commit b4c9bb0 (build t20); final DEF byte for byte that of top-slack-73; the flow's own figures on its extraction; hold cells 5.6%
tile-signoff-22,tile,bbd0237,signoff,26.0,,4.2,,0,5458.8,37411,64.0,make -k signoff SIGNOFF_FLAGS=--record on a clean checkout of bbd0237; tile-route-12 rebuilt byte for byte; SIGNOFF PASS; 26 passed; power 3.93 mW; ir 0.24%; mutants 30 of 30 and 20 of 20; coverage 100% and 99.35%
tile-signoff-23,tile,bbd0237,signoff,,,,,,,,,make signoff's tile_shift.toml partial run (power ir); pass; power 2.74 mW; ir 0.19% VSS
top-signoff-31,top,bbd0237,signoff,-14.5,-5346,1.4,,0,5939.3,42923,,make signoff's whole run with --record on top-route-59 (rebuilt byte for byte); OPEN slack alone (1217 of 2048 incoming stitch ends; listed); 27 passed; levels pass; power 66.22 mW; ir 1.40%; clock slew 32.5 ps; mutants 30 of 30 and 19 of 20 (survivor 106 listed); coverage 99.84% and 99.55%; drc on 471 of 2355 windows
top-signoff-32,top,bbd0237,signoff,,,,,,,,,make signoff's top_shift.toml partial run (power ir); pass; power 53.78 mW; ir 0.99%
handoff-3,both,d4522b0,handoff,,,,,,,,,make handoff on the layouts of release 1.1's make signoff (tile-route-12 and top-route-59) with the runs of release 1.1 named on the command line; HANDOFF PASS; 29 views; pin order check passed; a first call at bbd0237 stopped on runs not yet in runs.csv
checks-10,both,bbd0237,checks,-12.7,,-1.0,,,,,,make signoff's project checks on tile-route-12 and top-route-59 (exports of tile-signoff-22 and top-signoff-31); reset-x shift-sim row-skew vt-share hold-area clock-slew pass; flat timing fails only in func (SS -12.7 and FF hold -1.0 on the incoming stitch paths); shift and capture met at every corner; row skew 20.2/13.0/8.9 ps; SLVT top 25.97%; hold cells top 5.64%; chains 614 to 689; make signoff took 110 min
ci-f21e68f,both,f21e68f,ci,,,,,,,,,.ci/run on a clean checkout; 17 passed 0 failed in 17 min; tile and top final DEFs byte for byte those of make signoff
ci-c78ab48,both,c78ab48,ci,,,,,,,,,.ci/run on a clean checkout; 17 passed 0 failed in 16 min; top final DEF byte for byte that of make signoff
