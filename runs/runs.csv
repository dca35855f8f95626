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
top-signoff-4,top,e2f8795,signoff,,,,,,,,,route-12; partial run of ir only; drop VDD 2.27% (14.3 mV) and VSS 1.67% (10.5 mV) at the fail log SRAM
top-route-13,top,8d7824d,route,-73.5,-135314.4,-25.7,,0,5412.7,42126,,14 M5 straps of each rail over each SRAM; M8 at 5.2 um over the die; M9 straps 0.8 um off the west edge; tile view with its edge shapes as drawn; register tree 95 ps deeper at FF; worst hold stitch_tx_6[254] at FF
top-route-14,top,draft of 8d7824d,route,-93.8,-120608.9,-21.1,,0,5301.3,40812,,grid of route-13 with the tile view of route-12; scratch copy on one thread; tree as deep as route-13
top-route-15,top,draft of 8d7824d,route,-111.4,-115592.7,-16.4,,0,5308.6,41439,,route-12 with only the M9 straps 0.8 um east; scratch copy on one thread; tree as deep as route-13
top-route-16,top,e5a9190,route,-84.8,-123726.5,-0.8,,2,5395.6,41728,,route-12's scripts with the floorplan made again on one thread; same tree and figures as route-12
top-signoff-5,top,8d7824d,signoff,,,,,0,,,,route-13; partial runs of ir and routing and of placement grid and macros; drop VDD 1.39% (8.78 mV) and VSS 0.88% at the fail log SRAM; routing 0 markers 0 shorts 0 opens; all passed; both pending rows removed
