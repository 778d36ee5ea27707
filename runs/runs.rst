====
Runs
====

Every run that decided something, in order. Slacks are at the slow corner (setup)
and the fast corner (hold) in the functional mode, with 5% OCV, 10% on the macros
and 35 ps of setup uncertainty. Before the clock tree the clocks are ideal.
Overflow is from a trial global route of the placed database. Cell counts leave out
buffers and ties, as the sign-off size figure does.

Physical runs
=============

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
   * - B1
     - 01bf8a6
     - ``sf_bank``
     - placement
     - -187.1
     - -10,682
     - -1.7
     - not run
     - not routed
     - first full-size synthesis
   * - B2
     - 091984a
     - ``sf_bank``
     - placement
     - -11.0
     - -142.5
     - -1.7
     - 6,203
     - not routed
     - 16,899 logged (17,062 by the corrected count), 54.9%
   * - B3
     - 76b086c
     - ``sf_bank``
     - placement
     - -3.4
     - -9.0
     - -1.7
     - 4,911
     - not routed
     - 17,062, 54.8%
   * - B4
     - 15150ef
     - ``sf_bank``
     - placement
     - -1.3
     - -2.0
     - -1.8
     - not run
     - not routed
     - 16,936, 55%
   * - B5
     - c91ff7c
     - ``sf_bank``
     - placement (write queue words in the columns)
     - -1.4
     - -1.4
     - -2.4
     - 25,859
     - not routed
     - 20,029, 54.3%
   * - B6
     - this commit
     - ``sf_bank``
     - placement, columns held in bands by bit
     - -46.0
     - -749.5
     - -2.2
     - 3,588
     - not routed
     - 20,029, 54.3%
   * - B7
     - not committed
     - ``sf_bank``
     - global placement diverged (GPL-0307), withdrawn
     - 
     - 
     - 
     - 
     - 
     - forwarding multiplexers banded too
   * - B8
     - not committed
     - ``sf_bank``
     - global placement diverged (GPL-0307), withdrawn
     - 
     - 
     - 
     - 
     - 
     - read multiplexers at their pins' height
   * - B9
     - not committed
     - ``sf_bank``
     - placement, withdrawn
     - -1.0
     - -1.0
     - -1.2
     - 241,642
     - not routed
     - six bands
   * - K4
     - this commit
     - ``sf_bank``
     - clock tree and repair on B6 (placement parasitics)
     - -1.4
     - -6.9
     - +9.6
     - 
     - not routed
     - 3,046 hold buffers, mean clock arrival 425.1 ps slow, 249.6 ps fast
   * - B10
     - 466b629
     - ``sf_bank``
     - placement, scan enable buffered
     - -41.2
     - -907.5
     - -2.2
     - 
     - not routed
     - 20,029, 54.3%
   * - K5
     - 466b629
     - ``sf_bank``
     - clock tree and repair on B10 (placement parasitics)
     - -2.6
     - -12.0
     - +9.7
     - 
     - not routed
     - mean clock arrival 424.7 ps slow, 249.2 ps fast
   * - R1
     - bbe7fb4
     - ``sf_bank``
     - global route of K4, stopped (GRT-0232 in the incremental route after repair)
     - -183.5
     - -66,689.8
     - -8.5
     - 779 (all but 12 over macro pin edges)
     - not routed
     - 
   * - R2
     - a5e886c
     - ``sf_bank``
     - global route of K5, timing repair stopped
     - -201.9
     - -76,911.4
     - -21.6
     - 864 (M4 530, M2 293)
     - not routed
     - 
   * - B11
     - 31fc5cb
     - ``sf_bank``
     - placement, 20 ps setup margin
     - -4.6
     - -10.1
     - -2.2
     - 
     - not routed
     - 20,029
   * - K6
     - 31fc5cb
     - ``sf_bank``
     - clock tree and repair, wire estimate raised by a fifth
     - +12.9
     - 0.0
     - +9.1
     - 
     - not routed
     - mean clock arrival 465.4 ps slow, 274.3 ps fast
   * - R3
     - 31fc5cb
     - ``sf_bank``
     - global route of K6, repaired, routed again
     - -46.9
     - -528.8
     - +3.3
     - 903 (nearly all over macro pin edges)
     - 17,472 after three detailed passes, stopped
     - 
   * - B12
     - 8575370
     - ``sf_bank``
     - placement, write bands split by sub-bank (withdrawn)
     - +17.3
     - 0.0
     - -1.9
     - 
     - not routed
     - 
   * - K7
     - 8575370
     - ``sf_bank``
     - clock tree and repair of B12 (withdrawn)
     - -28.9
     - -202.4
     - +9.9
     - 
     - not routed
     - 
   * - R4
     - 8575370
     - ``sf_bank``
     - global route of K7, stopped in repair (withdrawn)
     - -120.8
     - -24,138.7
     - -43.7
     - 14,098 (M3 9,543)
     - not routed
     - 
   * - R5
     - cec4062
     - ``sf_bank``
     - detailed route of R3 (one pass), fill, extraction, GDS, views
     - -160.6
     - -57,666.0
     - +5.1
     - 903
     - 31,391
     - mean clock arrival 426.3 ps slow, 255.0 ps fast (extracted)
   * - B13
     - e7863fd
     - ``sf_bank``
     - placement at a density of 0.45, tree (K8) and global route (R6), withdrawn
     - -59.5
     - -3,147.8
     - -26.4
     - 19,974
     - not routed
     - after the tree +2.8 ps, hold +7.3 ps, 1,886 hold buffers; global route before repair
   * - B14
     - e7863fd
     - ``sf_bank``
     - B13 with the forwarding gates beside their slots, tree (K9) and global route (R7), withdrawn
     - -65.4
     - -4,836.4
     - -29.1
     - 23,917
     - not routed
     - 656 to 684 nets across each column's foot
   * - B16
     - 03c6e81
     - ``sf_bank``
     - outline from the routed area (core 196.452 um, columns 15.673 um), placement
     - -35.0
     - -253.0
     - -1.7
     - 
     - not routed
     - 52.1% placed; 445 to 475 nets across each column's foot
   * - K10, R8
     - 03c6e81
     - ``sf_bank``
     - tree, global route, three detailed passes, fill, extraction, GDS, views
     - -98.7
     - -12,913.9
     - -4.1
     - 646 (352 after repair)
     - 9,822
     - 54.1% of the core, SLVT 10.3% of 27,254 cells, mean clock arrival 418.0 ps slow, 249.6 ps fast
   * - T1
     - 091984a
     - ``sf_top``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - 32,176 (flops 8,276)
   * - T2
     - this commit
     - ``sf_top``
     - placement on the placed partition's views
     - -293.0
     - -6,564.7
     - +11.9
     - not run
     - not routed
     - 422 channel repeaters for the outer partitions
   * - T3
     - 03f64a4
     - ``sf_top``
     - placement, T2 flow on the day's views
     - -293.0
     - -6,564.7
     - +11.9
     - not run
     - not routed
     - repeats T2
   * - T4
     - not committed
     - ``sf_top``
     - placement, crossings between repeater pairs; legalization failed (DPL-0036)
     - -91.2 before legalization
     - 
     - 
     - not run
     - not routed
     - 
   * - T5
     - not committed
     - ``sf_top``
     - placement with a column region; check_placement failed (DPL-0004)
     - -91.2
     - 
     - 
     - not run
     - not routed
     - 
   * - T6, T7
     - not committed
     - ``sf_top``
     - placement, soft channel blockages, supplies on the repeaters (T7)
     - +4.1
     - 0.0
     - +7.9
     - not run
     - not routed
     - 
   * - T8
     - not committed
     - ``sf_top``
     - placement, chain ends at the column's west edge
     - -39.3
     - -113.6
     - +6.2
     - M6 1,039 (partitions blocked on M1 to M5)
     - not routed
     - 
   * - T9
     - this commit
     - ``sf_top``
     - placement, far ends of crossings spread over the core height
     - -7.7
     - -24.1
     - +7.1
     - 2 (M4)
     - not routed
     - 48 chains of 335 to 337, 26 lockup latches, on the six-chain partition views
   * - T9 tree
     - this commit
     - ``sf_top``
     - clock trunk and repair, then a trial global route with propagated clocks
     - -41.2
     - -1,009.3
     - -38.4
     - 318 (M2 314)
     - not routed
     - not routed
   * - T10
     - this commit
     - ``sf_top``
     - placement on the partition's clock tree views (K4), 63 scan ports
     - -246.0
     - -2,133.6
     - -11.9
     - not run
     - not routed
     - 63 chains of 350 to 356 (1.7%); the views carry the partition's 425 ps insertion while the top's clocks are ideal
   * - T11
     - not committed
     - ``sf_top``
     - T10 with the partition's insertion as ideal latency on the top's clocks, withdrawn
     - -364.4
     - -8,775.5
     - -437.0
     - not run
     - not routed
     - 
   * - T12
     - f4049d3
     - ``sf_top``
     - placement on the ten-chain partition's placed views (B10), 63 scan ports
     - -13.6
     - -66.4
     - +6.5
     - not run
     - not routed
     - 63 chains of 350 to 356 (1.71%), 16 lockup latches
   * - T13
     - 3a9f9bf
     - ``sf_top``
     - placement with repeater nets named apart
     - -15.2
     - -243.5
     - +6.8
     - not run
     - not routed
     - 
   * - T15
     - 3a9f9bf
     - ``sf_top``
     - placement
     - -15.6
     - -62.1
     - +6.8
     - not run
     - not routed
     - scan shift passes on its netlist (N13)
   * - T15
     - 3a9f9bf
     - ``sf_top``
     - clock trunk and tree on the partition's tree views (K5), repair
     - -56.4
     - -1,681.8
     - -23.5
     - 
     - not routed
     - partition registers 652.6 ps, top registers 657.7 ps (slow)
   * - T15
     - 3a9f9bf
     - ``sf_top``
     - global route, before repair (repair stopped after 52 minutes)
     - -77.0
     - -5,149.7
     - -52.0
     - 0
     - not routed
     - 
   * - T16
     - 3a9f9bf
     - ``sf_top``
     - tree, repair and global route of T15's placement; hold repair stopped
     - -35.8
     - -905.4
     - -95.8
     - 0
     - not routed
     - after the tree and repair -125.4 ps, -1,059.7 ps, hold -85.7 ps
   * - T17
     - 1595894
     - ``sf_top``
     - tree on the routed partition's views (R5), global route, two detailed passes, fill, extraction, GDS
     - -35.8
     - -414.6
     - -14.3
     - 0
     - 5,764
     - after the tree -12.6 ps, hold -12.5 ps; 13,326 hold buffers in all
   * - C1
     - 7cccea6
     - both
     - ``sf_bank`` placement, ``sf_top`` synthesis (``make ci``, 8 threads)
     - -1.3
     - -2.0
     - -1.8
     - not run
     - not routed
     - ``sf_bank`` 16,946 and 54.8%, ``sf_top`` 32,564
   * - B17
     - 2f1a73b and changes not kept
     - ``sf_bank``
     - the band placed again, three attempts to global route
     - -66.1, -56.7, -60.3
     - -5,344.8, -1,902.4, -1,801.9
     - -7.8, -3.7, +1.7
     - 448, 412, 475 after repair
     - not routed
     - none better than R8 at global route (``bank_route.rst``)
   * - T18
     - 85578fc, fe3f663
     - ``sf_top``
     - synthesis to GDS on R8's views, four detailed passes, no ECO
     - -89.9
     - -1,084.0
     - -96.1
     - 0
     - 321
     - 32,319 at synthesis; 14,091 hold buffers; the grid of fe3f663 built on the global route
   * - T19
     - 655461f
     - ``sf_top``
     - the tree stage alone on T18's placement, with the balance that follows the net repair's repeaters
     - 
     - 
     - 
     - 
     - not routed
     - partition pins 229.5 to 235.2 ps at SS (T18: 271.7 to 287.3 ps)
   * - T20
     - 076011f, 42be24b, 10cb431
     - ``sf_top``
     - floorplan to the first detailed pass on R8's views; machine shut down in the second
     - -11.3
     - -11.3
     - +11.0
     - 0
     - 21,281 after the first pass (T18: 66,027)
     - 1,465 channel repeaters, 13,411 hold buffers; figures after the global route's repair
   * - R9
     - c2b3e59 (not on the main line)
     - ``sf_bank``
     - R8's placement with row-end straps, cycle-6 gate buffers, six passes; machine shut down in the fourth
     - -30.9
     - -983.7
     - +1.4
     - 672 after repair
     - 27,126, 13,447, 13,067 after three passes
     - figures after the global route's repair (``bank_route.rst``)
   * - R10
     - a26fb51
     - ``sf_bank``
     - synthesis to GDS, five detailed passes, extracted
     - -109.3
     - -27,731.5
     - -10.4
     - 293 after repair
     - 3,536 after five passes (R8: 9,822 after three)
     - 27,255 cells, 54.1%, SLVT 10.7%
   * - T21
     - 076011f, 42be24b, 10cb431, 8a3e729
     - ``sf_top``
     - synthesis to GDS on R10's views (tree from its tree-stage views), four detailed passes, no ECO
     - -34.9
     - -423.0
     - -15.8
     - 0
     - 371
     - 32,318 logic cells; 14,363 hold buffers; 1,465 channel repeaters
   * - R11
     - 6855806
     - ``sf_bank``
     - R10's global route, eleven detailed passes, extracted, GDS and views
     - -109.0
     - -27,358.1
     - -10.3
     - 293 after repair (R10's)
     - 1,408 after eleven passes
     - 27,255 cells, 54.1%, SLVT 10.7%; the abstract's obstructions over the whole height
   * - T22
     - 6855806, d67e7be
     - ``sf_top``
     - synthesis to GDS, the routed abstract from the floorplan on, tree and routes on R10's routed views, four detailed passes, no ECO, final on R11's
     - -80.9
     - -4,474.7
     - -6.5
     - 0
     - 561
     - 32,318 logic cells; 13,308 hold buffers; 1,562 channel repeaters, 125 port buffers
   * - R12
     - 9f4bf32
     - ``sf_bank``
     - synthesis to the tree, column cells spread over their bands (twice, on two machines, with the same figures)
     - -111.1
     - -38,143
     - +9.2
     - not run
     - not routed
     - placed -43.6 ps (TNS -186.1 ps), hold -1.6 ps; tree stage's worst path on a fanout of 128
   * - R13
     - 7c1903f, 5708a29
     - ``sf_bank``
     - synthesis to detailed route, repair with a fanout cap of 32, eleven detailed passes, extracted; R11's outline
     - -36.0
     - -2,422.8
     - -2.2
     - 353 after repair
     - 2,600 after eleven passes
     - placed -18.6 ps (TNS -87.8 ps), 51.9%; tree -24.6 ps (TNS -33.1 ps); global route -42.3 ps (TNS -4,123.3 ps), hold -11.9 ps
   * - R14
     - 75dbe54, c825008
     - ``sf_bank``
     - synthesis to global route, core 194.238 um wide (columns 15.12 um)
     - -46.4
     - -828.5
     - -5.4
     - 6,969 after repair
     - not routed
     - placed -6.3 ps (TNS -11.1 ps), 52.6%; tree -12.6 ps (TNS -73.2 ps)
   * - R15
     - 647881b
     - ``sf_bank``
     - synthesis to the tree, core 196.452 x 147.420 um, foot cells moved after global placement
     - -10.5
     - -43.5
     - -0.8
     - not run
     - not routed
     - placed +17.3 ps (TNS 0), hold -1.5 ps, 52.6%, 22,546 cells; cycle-6 gate's registers 5.2 ps before ``push_write_c6``
   * - R16
     - 5561e0e with changes, not committed
     - ``sf_bank``
     - synthesis to placement and a trial global route, foot drivers held locked through the timing-driven pass
     - -10.4
     - -17.6
     - -1.7
     - 174,094 (trial)
     - not routed
     - 53.4%; dropped (R15's trial: 12,441)
   * - T23
     - 647881b
     - ``sf_top``
     - synthesis and floorplan on R15's placed views
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - die 915.192 x 152.820 um, column 86.18 um; 32,319 logic cells at synthesis, 1,556 channel repeaters
   * - B18
     - 5708a29
     - ``sf_bank``
     - trial global route on R13's placed database
     - -18.6
     - -87.8
     - -1.6
     - 59 (trial)
     - not routed
     - 51.9%; core 196.452 x 149.040 um
   * - B19
     - 0694917 with changes, not committed
     - ``sf_bank``
     - placement, foot drivers in the lowest column band's region, core 196.452 x 147.420 um
     - -5.7
     - -10.9
     - -1.7
     - 10,935 (trial)
     - not routed
     - 52.7%; same figures at four and eight threads
   * - B20
     - 0694917 with changes, not committed
     - ``sf_bank``
     - placement stopped in a third pass for the band with the columns blocked (GPL-0305)
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - overflow held at 0.17 to 0.20 for 2,000 iterations
   * - B21
     - 0694917 with changes, not committed
     - ``sf_bank``
     - placement, as B19 on a core of 196.452 x 149.040 um
     - +1.0
     - 0
     - -1.7
     - 1,600 (trial)
     - not routed
     - 52.0%
   * - B22
     - 5708a29 with changes, not committed
     - ``sf_bank``
     - R13's flow on a core of 196.452 x 147.420 um, placer stopped (GPL-0307)
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - foot regions of their own
   * - B23
     - 5708a29 with changes, not committed
     - ``sf_bank``
     - R13's flow at 24% growth, core 195.750 x 149.040 um, placer stopped (GPL-0307)
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - columns 15.32 um
   * - B24
     - 0694917 with changes, not committed
     - ``sf_bank``
     - placement, as B19 on a core of 196.452 x 148.500 um
     - -8.5
     - -8.5
     - -1.7
     - 3,242 (trial)
     - not routed
     - 52.2%
   * - R17
     - 5708a29, aa46061
     - ``sf_bank``
     - R13's timing ECO (four detailed passes), final extraction, GDS and views
     - -101.9
     - -12,608.8
     - +7.9
     - not run
     - 2,736 after the ECO's four passes
     - 54.3%; the ECO's clone of a tree buffer drove 16 loads in 134.8 ps once routed
   * - R18
     - 9c8a2ca
     - ``sf_bank``
     - R13's route through an ECO that repairs setup by sizing only, four detailed passes, final extraction
     - -199.6
     - -22,841.5
     - +7.9
     - not run
     - 2,812 after the ECO's four passes
     - slew buffers of the ECO on column 3's select nets, rerouted through its congestion
   * - R19
     - 19fce88
     - ``sf_bank``
     - R13's route through the final stage (no ECO), GDS and views
     - -36.0
     - -2,422.8
     - -2.2
     - 353 after repair
     - 2,600 after eleven passes
     - 54.3%
   * - B25
     - 73ea496 with changes, not committed
     - ``sf_bank``
     - placement, cells spread across the columns, only those inside them
     - -19.5
     - -61.9
     - -1.6
     - not run
     - not routed
     - column 3's westmost 3 um at 65 to 82% cell area
   * - R20
     - ec48bcb
     - ``sf_bank``
     - synthesis to detailed route and final stage (no ECO), cells over each pair spread across its column; eight threads
     - -62.6
     - -3,878.4
     - -7.2
     - 59 (trial B26); 472 after repair
     - 136 after eleven passes
     - 54.0%, 27,735 cells, SLVT 6.4%; placed -3.7 ps (TNS -10.8 ps); tree -2.8 ps; global route -59.6 ps (TNS -5,171.7 ps)
   * - B26
     - ec48bcb
     - ``sf_bank``
     - trial global route on R20's placed database
     - 
     - 
     - 
     - 59
     - not routed
     - 381,227 um of wire
   * - B27 to B30
     - ec48bcb with changes, not committed
     - ``sf_bank``
     - placement with a buffer for each column's loads of nets that reach several columns
     - -10.4 (B30)
     - -40.3 (B30)
     - -1.6
     - not run
     - not routed
     - repair left the new nets unsplit (B27, B28), crashed (B29), or only the clock and scan enable were taken (B30); dropped
   * - R21
     - fe2abb2
     - ``sf_bank``
     - R20 with the row-end M5 pairs: placement at four threads, tree to final stage (no ECO) at six
     - -52.0
     - -2,039.1
     - +4.1
     - 414 after repair
     - 105 after eleven passes
     - 54.0%, 27,761 cells, SLVT 6.5%; static drop 0.27% and 0.23% (S21)
   * - R22
     - ec48bcb
     - ``sf_bank``
     - ECO on R20's route, stopped in its second detailed pass
     - +13.9 (repair, on the extracted wires)
     - 0.0
     - +9.6
     - 
     - 4,914 after the first pass
     - 279 cells added or changed, 715 nets rerouted
   * - B31
     - 63c994d with f153865's chain order
     - ``sf_bank``
     - placement with each column's flip-flops walked on their own
     - 
     - 
     - 
     - not run
     - not routed
     - the timing-driven global placement diverged at iteration 200 (GPL-0307), at eight threads and at four
   * - B32
     - 63c994d with B31's changes, the placement's density penalty at 1.04
     - ``sf_bank``
     - placement, four threads
     - +3.6
     - 0.0
     - -1.7
     - not run
     - not routed
     - flip-flops that the first placement left over a macro were walked as open core: 8 scan nets still left their column
   * - B33
     - f153865
     - ``sf_bank``
     - placement at four threads, tree and repair at 14 (twice), global route; stopped
     - +1.9 (tree)
     - 0.0
     - +9.2
     - 10,392
     - not routed
     - placed +7.8 ps, 1 scan net leaving its column, but 326,003 um of placed wire (R21: 290,135 um); with the tree's buffers moved, -37.0 ps and hold -37.7 ps
   * - B34
     - 63c994d with f153865's changes but R21's chain order
     - ``sf_bank``
     - placement at four threads, the tree at eight; stopped for B33
     - -3.7 (placed)
     - -10.8
     - -1.6
     - not run
     - not routed
     - 290,571 um of placed wire; the tree stage first failed on a dummy load of the tree builder, which the cycle-6 gate walk now skips
   * - B35
     - 18d0f70 with the density penalty at 1.04
     - ``sf_bank``
     - placement at four threads
     - 
     - 
     - 
     - not run
     - not routed
     - the timing-driven global placement diverged at iteration 240 (GPL-0307)
   * - R23
     - 18d0f70
     - ``sf_bank``
     - B34's placement, tree to final stage at 14 threads, eleven detailed passes, no ECO
     - -38.1
     - -1,817.2
     - -6.9
     - 480 after repair
     - 116 after eleven passes
     - 352,887 um of wire; sign-off S23
   * - B37
     - 18d0f70
     - ``sf_bank``
     - R23's repaired global route done again with 30 rounds, four threads
     - 
     - 
     - 
     - 0 after 12 extra rounds
     - not routed
     - 407,810 um of global route
   * - B38
     - 18d0f70 with 282bf25's ECO
     - ``sf_bank``
     - threshold-voltage ECO on R23's routed block, extracted wires, two threads
     - +5.6
     - 0.0
     - -13.5
     - 
     - as R23 (no wire changed)
     - 738 cells to SLVT for setup, 18 slew drivers to SLVT, 86 cells slower for hold; the first try crashed in its hold pass
   * - R24
     - 282bf25, 54ab22d (final stage)
     - ``sf_bank``
     - R23's tree, global route of 30 rounds, eleven detailed passes, threshold-voltage ECO and final stage at 14 threads
     - +8.1
     - 0.0
     - -6.2
     - 0 after repair
     - 174 after eleven passes
     - 54.0%, SLVT 7.9% of 27,646 cells; 351,270 um of wire; sign-off S24
   * - R25
     - 1d337b2
     - ``sf_bank``
     - synthesis to the first detailed pass at 14 threads, band padding, 25 um leaves, hold repaired to 20 ps; stopped
     - -177.7 (global route, repaired)
     - -63,961.1
     - -173.0
     - 0
     - not reached
     - one leaf buffer drove two entry macros 65 um apart (162 ps of clock slew at their pins)
   * - R26
     - cca09aa
     - ``sf_bank``
     - R25's placement, tree with the macro tree's clusters held to 25 um, 21 detailed passes, threshold-voltage ECO and final stage at 14 threads
     - +5.8
     - 0.0
     - +2.5
     - 0 after repair
     - 0 after 21 passes
     - 54.8%, SLVT 8.1% of 30,780 cells; 355,888 um of wire; sign-off S25, S26
   * - T24
     - 63c994d
     - ``sf_top``
     - synthesis to the first detailed pass on R21's views, six threads; stopped
     - -9.7 (global route, repaired)
     - -30.0
     - +2.6
     - 0
     - 23,216 after the first pass
     - 32,319 logic cells; 13,332 hold buffers
   * - R27
     - 64f0a1a
     - ``sf_bank``
     - R26 rebuilt from synthesis on a new machine, 14 threads, with views of its tree stage for the top
     - +5.8
     - 0.0
     - +2.5
     - 0 after repair
     - 0 after 21 passes
     - every stage as R26; clock at the registers 412.0 ps (SS) routed, 429.0 ps in the tree views; sign-off S27
   * - T25
     - 64f0a1a, db62b13
     - ``sf_top``
     - synthesis to GDS, tree and routes on R27's tree views beside its route (eight threads), final on R27's routed views, 21 detailed passes, no ECO
     - -17.6
     - -188.2
     - -12.1
     - 0
     - 190 after 21 passes, in one spot of the column
     - 31,964 logic cells; 13,895 hold buffers; die 913.950 x 154.440 um; sign-off S28
   * - R28
     - bf0a579
     - ``sf_bank``
     - R27 rebuilt from synthesis on a new machine by the commands of ``make signoff``, 14 threads
     - -8.1 (placement), -2.7 (tree)
     - -35.4, -2.7
     - -1.6, +9.0
     - 
     - 
     - placement and tree as R27
   * - T26
     - bf0a579
     - ``sf_top``
     - synthesis to global route by the commands of ``make signoff``; stopped in the first detailed pass; trial global routes on its databases
     - -2.0
     - -2.0
     - -16.3
     - 0, after 21 and 11 of 30 extra iterations
     - not routed
     - placement -26.2 ps where T25 read -28.8 ps from the same inputs; see ``top_route.rst``

Function and model runs
=======================

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - F1
     - 091984a
     - ``signoff run --only lock,design,bench`` at both levels
     - pass; ``bench_lookups_per_cycle`` 2.0, ``bench_mbist_cycles`` 2585, ``bench_replay_depth`` 32
   * - F2
     - 091984a
     - ``signoff run --only mutants`` at both levels
     - ``sf_bank`` pass; ``sf_top`` 23 of 30 (bar 26) and 11 of 20 in control logic (bar 14)
   * - C1
     - 7cccea6
     - ``make ci`` in a fresh clone, empty HOME, 21.5 minutes
     - pass; ``sf_top`` mutants 24 of 30 and 11 of 20 (open), ``sf_bank`` mutants pass, early sign-off passes at both levels
   * - F3
     - f989943
     - ``signoff run --only mutants`` at both levels, after the testbench changes
     - ``sf_top`` 29 of 30 and 18 of 20; ``sf_bank`` 30 of 30 and 19 of 20
   * - F4 to F6
     - 03f64a4, c91ff7c
     - coverage and mutants, ``runs/coverage.rst``
     - coverage ``sf_top`` 99.8% lines and 99.7% branches, ``sf_bank`` 100%; mutants ``sf_top`` 28 of 30 and 18 of 20, ``sf_bank`` 30 of 30 and 19 of 20
   * - N1 to N12
     - c91ff7c
     - netlist checks, ``runs/netlist_checks.rst``
     - ``sf_bank`` scan shift 10 chains pass, reset checks pass, MBIST on the flat netlists 2,588 cycles; the top's stitched netlist unreadable (N11)
   * - C2
     - f4049d3
     - ``make ci`` in a fresh clone, empty HOME and environment, 18.5 minutes
     - pass; coverage and mutants at both levels (``sf_top`` 28 of 30 and 18 of 20, ``sf_bank`` 30 of 30 and 19 of 20), ``sf_bank`` placed with 10 chains of 354 to 355 and our floorplan check 15 of 15, scan shift and reset checks with their bad inputs, early sign-off at both levels
   * - C3
     - 8597d2e
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH
     - fail: first ``pip install pytest`` refused by the Debian Python (PEP 668, on 15353f5), then the top's early sign-off after 15 minutes: a scan exception of ``constraints/sf_top/common.sdc`` matched no path on the synthesized netlist
   * - C4
     - d6fe9b7
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 14.5 minutes
     - pass; pytest from Debian's package, every function, flow and early sign-off step
   * - C5
     - 71e4877
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 21.7 minutes
     - pass; the partition placed on its widened outline (52.1%, our floorplan check 15 of 15), every function, flow and early sign-off step
   * - C6
     - 7936fc9
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 20.1 minutes
     - pass; the top's synthesis with its memories kept word by word and its early sign-off with the new constraints
   * - C7
     - bd85360
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 17.5 minutes
     - pass; every function, flow and early sign-off step with the top's figures in ``runs/signoff.csv``
   * - C8
     - 76cbe31
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 16.4 minutes, on a new machine
     - pass
   * - C9
     - baea692
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 18.1 minutes
     - pass
   * - C10
     - 52ac247
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 17.0 minutes
     - pass
   * - C11
     - a2b28a9
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 25.9 minutes beside the record run S16
     - pass
   * - C12
     - 5708a29
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 15.0 minutes, on a new machine
     - fail: our floorplan check read the placed partition at 51.9% of its core (54% +/- 2)
   * - C13
     - c825008
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 22.8 minutes
     - pass; the partition placed at 52.6% on R14's narrower core
   * - C14
     - 647881b
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 18.5 minutes
     - pass; the partition placed at 52.6% on R15's shorter core, our floorplan check 15 of 15
   * - C15
     - aa46061
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 18.9 minutes
     - pass; the partition placed at 51.9% on R13's core (CI's target now 51.6% +/- 2), our floorplan check 15 of 15
   * - C16
     - 19fce88
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 27.8 minutes beside S18
     - pass
   * - S1
     - 431d8e8
     - ``signoff run signoff/sf_bank.toml`` on R5, six jobs, 23 minutes
     - SIGNOFF FAIL: 21 checks pass; routing, lvs, drc, ir (1.10%), slack (-160.6 ps), electrical and record fail (``runs/signoff.rst``)
   * - S2
     - 15353f5
     - ``signoff run --only bench,size,placement,routing,power,slack,record --record`` on R5
     - 14 figures written to ``runs/signoff.csv``
   * - N14
     - 431d8e8
     - ``scan-shift`` on the partition's final netlist
     - pass, 10 chains of 354 and 355
   * - N15
     - 431d8e8
     - ``reset-xcheck`` on the partition's final netlist
     - pass
   * - N16
     - 431d8e8
     - ``mbist-flat`` on the top's netlist after its tree (T16) and the partition's final netlist
     - pass in 2,588 core cycles
   * - S3
     - 1595894, 25b5505
     - ``signoff run signoff/sf_top.toml`` on T17 with the partition's R5, six jobs
     - SIGNOFF FAIL (``runs/signoff.rst``): structure, crossings, equiv, rtl, macros, electrical, slack (-35.8 ps, hold -13.4 ps), clocks, constrained, lvs, routing and ir (4.61%) fail
   * - S4
     - 03c6e81
     - ``signoff run signoff/sf_bank.toml`` on R8, six jobs, 30 minutes
     - SIGNOFF FAIL: 19 pass; clocks and record fail; routing, ir (1.13%), drc, lvs, slack (-98.7 ps) and electrical open
   * - S5
     - 03c6e81
     - ``signoff run --only bench,size,placement,routing,power,slack,record --record`` on R8
     - 14 figures written to ``runs/signoff.csv``
   * - S6
     - 33d0303
     - ``signoff run signoff/sf_top.toml --only structure,crossings,equiv`` on T17
     - structure and crossings pass with the new entries; equiv stops on a partition pin under ``[[inserted]]``, taken back
   * - N17, N18
     - 03c6e81
     - ``scan-shift`` and ``reset-xcheck`` on the partition's final netlist (R8)
     - pass, 10 chains of 354 and 355
   * - N19, N20
     - 1595894
     - ``scan-shift`` and ``reset-xcheck`` on the top's final netlist (T17) with the partition's (R5)
     - pass, 63 chains of 350 to 356, every one of 22,257 scan flip-flops on one chain
   * - N21
     - 1595894
     - ``mbist-flat`` on the top's final netlist (T17) with the partition's (R5)
     - pass in 2,588 core cycles
   * - X9
     - 1595894
     - ``make flat-timing`` on T17 and R5, eight sessions
     - fail in every mode: setup -160.4 ps (the partition's path), hold -29.3 ps at FF (the inner partitions' responses into the top)
   * - S7
     - 85578fc, fe3f663, f8ecb18
     - ``signoff run signoff/sf_top.toml`` on T18 with R8, in three parts (two, six and three jobs)
     - SIGNOFF FAIL (``runs/signoff.rst``): 17 checks pass, and rtl, macros, ir (1.35%) and constrained fail only on their pending rows, since removed; equiv passes on the partitions' scan inputs held low; electrical, slack (-36.9 ps, hold -96.1 ps), clocks, lvs, routing and levels open
   * - S8
     - 85578fc
     - ``signoff run --only bench,size,placement,routing,power,slack,record --record`` on T18
     - 14 figures of the top written to ``runs/signoff.csv``
   * - N22, N23
     - 85578fc
     - ``scan-shift`` and ``reset-xcheck`` on the top's final netlist (T18) with the partition's (R8)
     - pass, 63 chains of 350 to 356 with 18 lockup latches, every one of 22,257 scan flip-flops on one chain
   * - N24
     - 85578fc
     - ``mbist-flat`` on the top's final netlist (T18) with the partition's (R8)
     - pass in 2,588 core cycles
   * - G1 to G13
     - 2f1a73b
     - static drop of changed grids on copies of R8's and T17's final databases (``power_grid.rst``)
     - the top's grid of G12 read 1.42% and 1.26% on T17, the partition's row-end straps 0.27% and 0.23% on R8
   * - X10
     - 85578fc
     - ``make flat-timing`` on T18 and R8, eight sessions
     - fail in every mode: setup -98.4 ps (the partition's path), hold -119.9 ps at FF; the partitions' registers are clocked 24.5 to 125.4 ps after the top's mean at FF (``flat_timing.rst``)
   * - S9
     - a26fb51
     - ``signoff run signoff/sf_bank.toml`` on R10, six jobs, 26 minutes
     - SIGNOFF FAIL: 20 pass; record fails on three newly read figures and clocks on its pending row, since removed; routing (3,508), ir (1.13%), drc, lvs, slack (-109.3 ps, hold -15.9 ps) and electrical open
   * - S10
     - a26fb51
     - ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record --record`` on R10
     - R10's figures written to ``runs/signoff.csv``
   * - N25, N26
     - a26fb51
     - ``scan-shift`` and ``reset-xcheck`` on the partition's final netlist (R10)
     - pass, 10 chains of 354 and 355, every one of 3,547 scan flip-flops on one chain
   * - N27, N28
     - 076011f, a26fb51
     - ``scan-shift`` and ``reset-xcheck`` on the top's final netlist (T21) with the partition's (R10)
     - pass, 63 chains of 350 to 356, every one of 22,257 scan flip-flops on one chain
   * - N29
     - 076011f, a26fb51
     - ``mbist-flat`` on the top's final netlist (T21) with the partition's (R10)
     - pass in 2,588 core cycles
   * - S11
     - 076011f, a26fb51
     - ``signoff run signoff/sf_top.toml --only`` every check but the function checks, goals, record and drc, on T21 with R10, eight jobs, 38 minutes
     - SIGNOFF FAIL (``runs/signoff.rst``): 17 checks pass, ir among them (1.35%); macros fails on the placed abstract; electrical (0.79 ns), slack (-34.9 ps, hold -15.8 ps), clocks, lvs, routing (339) and levels open
   * - S12
     - 076011f, a26fb51
     - ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record --record`` on T21
     - the top's figures written to ``runs/signoff.csv``, with the same slacks as S11
   * - X11
     - 076011f, a26fb51
     - ``make flat-timing`` on T21 and R10, eight sessions, 21 minutes
     - fail in every mode: setup -109.1 ps (the partition's path), hold -54.0 ps at SS and -36.4 ps at FF; u_bank1 to u_bank3 clocked 84 to 102 ps before the top's mean at SS (``flat_timing.rst``)
   * - S13
     - 6855806
     - ``signoff run signoff/sf_bank.toml`` on R11, six jobs, 28 minutes
     - SIGNOFF OPEN: 22 pass; routing (1,407), ir (1.13%), drc (78), lvs (83 shorts), slack (-109.1 ps, hold -15.2 ps) and electrical open, each on its pending row
   * - S14
     - 6855806
     - ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record --record`` on R11
     - R11's figures written to ``runs/signoff.csv``
   * - N30, N31
     - 6855806
     - ``scan-shift`` and ``reset-xcheck`` on the partition's final netlist (R11)
     - pass, 10 chains of 354 and 355, 1,083 shift cycles
   * - S15
     - 6855806, d67e7be
     - ``signoff run signoff/sf_top.toml --only`` every check but the function checks, goals, record and drc, on T22 with R11, eight jobs, 44 minutes
     - SIGNOFF FAIL (``runs/signoff.rst``): 17 checks pass; macros fails only on its pending row, since removed; electrical (141 pins, 0.70 ns), slack (-80.9 ps, hold -7.1 ps at one endpoint), clocks (84.6 ps at TT), lvs (69 shorts), routing (550) and levels open
   * - S16
     - 6855806, d67e7be
     - ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record --record`` on T22, eight jobs, 40 minutes beside C11
     - the top's figures written to ``runs/signoff.csv``, with the same slacks as S15
   * - X12
     - 6855806, d67e7be
     - ``make flat-timing`` on T22 and R11, eight sessions, 26 minutes
     - fail in every mode: setup -108.8 ps (the partition's path), hold met at SS (+1.1 ps), -10.2 ps at FF inside the partitions and -17.2 ps in shift; u_bank0 clocked 70.6 ps after the top's mean at SS (``flat_timing.rst``)
   * - N32, N33
     - 6855806, d67e7be
     - ``scan-shift`` and ``reset-xcheck`` on the top's final netlist (T22) with the partition's (R11)
     - pass, 63 chains of 350 to 356, every one of 22,257 scan flip-flops on one chain, 1,086 shift cycles
   * - N34
     - 6855806, d67e7be
     - ``mbist-flat`` on the top's final netlist (T22) with the partition's (R11)
     - pass in 2,588 core cycles
   * - S17
     - aa46061 (flow of 5708a29)
     - ``signoff run signoff/sf_bank.toml`` on R17, six jobs, 29 minutes
     - SIGNOFF FAIL, 20 checks pass: clocks (63.8 ps of clock slew at TT at 4 MBIST compare registers) and record (wire length) fail; routing, lvs (169 shorts), drc, slack (setup -101.9 ps, hold +2.0 ps), electrical (295 pins at SS, worst 677 ps) and ir (1.13% and 0.70%) open
   * - S18
     - 19fce88
     - ``signoff run signoff/sf_bank.toml`` on R19, eight jobs, 27 minutes beside C16
     - SIGNOFF FAIL, 20 checks pass: record fails (wire length 364,110 um, recorded 349,300 um from R11); routing (2,553, 779 shorts), lvs (133 shorts), drc (160 markers), slack (setup -36.0 ps, hold -3.8 ps at 2 endpoints), electrical (506 pins at SS, worst 676 ps), clocks (63.7 ps at TT at 3 registers) and ir (1.13% and 0.70%) open
   * - S19
     - 1a15fb2
     - ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record --record`` on R19, eight jobs, 14 minutes
     - R19's figures written to ``runs/signoff.csv`` (wire length 364,105 um, setup -36.0 ps, hold -3.8 ps)
   * - N35
     - aa46061
     - ``scan-shift`` on the partition's final netlist (R17)
     - pass, 10 chains of 354 and 355
   * - N36
     - aa46061
     - ``reset-xcheck`` on the partition's final netlist (R17)
     - pass
   * - N37
     - 19fce88
     - ``scan-shift`` on the partition's final netlist (R19)
     - pass, 10 chains of 354 and 355
   * - N38
     - 19fce88
     - ``reset-xcheck`` on the partition's final netlist (R19)
     - pass
   * - C17
     - ec48bcb
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 28 minutes beside R20's and R21's trees
     - pass
   * - S20
     - ec48bcb
     - ``signoff run signoff/sf_bank.toml`` on R20, eight jobs, 23 minutes
     - SIGNOFF FAIL, 20 pass; drc passes but its pending row was still listed, record holds R19's figures
   * - N39
     - ec48bcb
     - ``scan-shift`` on the partition's final netlist (R20)
     - pass, ten chains of 354 and 355
   * - N40
     - ec48bcb
     - ``reset-xcheck`` on the partition's final netlist (R20)
     - pass
   * - S21
     - 73ea496 with R21's changes
     - ``signoff run --only lock,placement,grid,ir,routing,lvs,slack,clocks,electrical`` on R21, six jobs, 14 minutes
     - ir passes (0.27%, 0.23%), hold met; setup -52.0 ps, 143 routing violations, 2 shorts, clock slew 66.1 ps, 228 slew pins
   * - N41
     - fe2abb2
     - ``scan-shift`` on the partition's final netlist (R21)
     - pass, ten chains of 354 and 355
   * - N42
     - fe2abb2
     - ``reset-xcheck`` on the partition's final netlist (R21)
     - pass
   * - C18
     - fe2abb2
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 27 minutes beside S22
     - pass
   * - S22
     - fe2abb2
     - ``signoff run signoff/sf_bank.toml --record`` on R21, eight jobs, 24 minutes
     - SIGNOFF OPEN, 22 pass (drc and ir among them); open: slack, routing, lvs, clocks, electrical; figures written to ``runs/signoff.csv``
   * - C19
     - f153865
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 22 minutes beside B33's tree
     - pass
   * - C20
     - 18d0f70
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, at the lowest priority beside R23's route, 66 minutes
     - pass
   * - S23
     - 553bd3c
     - ``signoff run signoff/sf_bank.toml --record`` on R23, eight jobs, 19 minutes
     - SIGNOFF FAIL, 21 pass; failed: drc (2 M4.S.2 spacing markers in the band at 76.9, 51.9 um); open: slack, routing, lvs, clocks, electrical
   * - S24
     - 54ab22d
     - ``signoff run signoff/sf_bank.toml --record`` on R24, eight jobs, 19 minutes
     - SIGNOFF FAIL, 21 pass; setup met in every mode and corner; failed: drc (14 markers in the band); open: slack (hold -6.2 ps at FF), routing (174), lvs (24 shorts), clocks (69.9 ps at TT), electrical (8 pins)
   * - N43
     - 54ab22d
     - ``scan-shift`` on the partition's final netlist (R24)
     - pass, ten chains of 354 and 355
   * - N44
     - 54ab22d
     - ``reset-xcheck`` on the partition's final netlist (R24)
     - pass
   * - C21
     - a85cfce
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 14 minutes with nothing beside it
     - pass
   * - C22
     - 1d337b2
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, at the lowest priority beside R25's global route, 13 minutes
     - pass
   * - S25
     - cca09aa
     - ``signoff run signoff/sf_bank.toml --record`` on R26, ten jobs, 11 minutes
     - SIGNOFF FAIL, 21 pass; setup and hold met in every mode and corner, no routing violation, short or DRC marker; failed: the pending rows of slack, routing, lvs and drc, which no longer failed; open: clocks (67.3 ps at TT), electrical (19 pins at SS)
   * - S26
     - 414fa30
     - ``signoff run signoff/sf_bank.toml --only lock,lvs,slack,routing,drc,electrical,clocks`` on R26 with the new pending list, ten jobs, 6 minutes
     - SIGNOFF PARTIAL, lock, lvs, slack, routing and drc pass; open: clocks, electrical
   * - N45
     - cca09aa
     - ``scan-shift`` on the partition's final netlist (R26)
     - pass, ten chains of 354 and 355
   * - N46
     - cca09aa
     - ``reset-xcheck`` on the partition's final netlist (R26)
     - pass
   * - C23
     - f546eb3
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, 14 minutes with nothing beside it
     - pass
   * - F7
     - 64f0a1a
     - ``signoff run signoff/sf_top.toml --only lock,design,bench,coverage,mutants``, four jobs
     - SIGNOFF FAIL: ``design`` fails on 14 bench runs (at most 12); bench, coverage (99.8%, 99.7%) and mutants pass
   * - F8
     - 285f38f
     - testbench runs of ``mbist_scan_reset`` and ``mbist_scan_toggle``, alone (seeds 16, 17) and chained after ``mbist`` (seed 9), on the RTL before 64f0a1a and on 64f0a1a
     - before: each fails (a run of 818 or 435 cycles starts when scan mode ends, STATUS 0x4 for 0x1 and 0x6 for 0x4); after: all 12 runs of ``tb/runs.txt`` pass, the chained run in 1.8 s
   * - F9
     - 285f38f
     - ``signoff run signoff/sf_top.toml --only lock,design,bench,coverage,mutants``, four jobs
     - pass; coverage 99.8% of lines and 99.7% of branches, mutants 28 of 30 and 18 of 20, ``bench_mbist_cycles`` 2588
   * - C24
     - db62b13
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, at the lowest priority beside R27's and T25's routes, 23 minutes
     - pass
   * - C25
     - 762a063
     - ``make ci`` in a fresh clone, empty HOME and a bare PATH, beside a sign-off run of the top, 13 minutes
     - pass
   * - S27
     - 64f0a1a
     - ``signoff run signoff/sf_bank.toml --record`` on R27, six jobs, 19 minutes
     - SIGNOFF OPEN, 25 pass (drc, lvs, slack, routing and ir among them); open: clocks (67.3 ps at TT), electrical (19 pins at SS); the figures in ``runs/signoff.csv`` unchanged
   * - S28
     - db62b13
     - ``signoff run signoff/sf_top.toml --only`` every check but the function checks, ``gatesim``, ``goals``, ``record`` and ``drc``, on T25 with R27, eight jobs, 28 minutes
     - SIGNOFF FAIL, 15 pass (crossings, equiv, rtl, ir, sdc among them); failed: macros (the placed abstract in the database), clocks (its pending row had nothing left to hold, so it is removed); open: slack, routing, lvs, electrical, levels
   * - S29
     - db62b13
     - ``signoff run signoff/sf_top.toml --only gatesim`` on T25 with R27, four jobs
     - pass, 24 of 24
   * - S30, S31
     - 762a063
     - ``--only levels`` after S27, and ``--only lock,macros,clocks,levels`` with the new pending list, on T25
     - levels open on S27's OPEN; macros open on its new row; clocks pass
   * - N47
     - 762a063
     - ``mbist-flat`` on the final netlists (T25 with R27)
     - pass, 2,588 cycles
   * - N48, N49
     - 762a063
     - ``scan-shift`` and ``reset-xcheck`` on the top's final netlist with the partition's (T25 with R27)
     - pass, 63 chains of 350 to 356 with 17 lockup latches; each reset alone and all three together
   * - N50, N51
     - 762a063
     - ``scan-shift`` and ``reset-xcheck`` on the partition's final netlist (R27)
     - pass, ten chains of 354 and 355
   * - X13
     - 762a063
     - ``make flat-timing FLAT_JOBS=6`` on T25 and R27
     - fails in every mode: setup -10.8 ps at SS, hold -44.0 ps at SS and -31.0 ps at FF, partitions clocked 32.6 to 82.9 ps before the top's mean at SS (``runs/flat_timing.rst``)
   * - F10
     - 9551b57
     - testbench runs on the RTL, and ``test=reset_axi_tap`` (seed 11) on a copy of the RTL whose ``sf_axi_slave`` leaves ``acc_req`` out of its reset, and on a copy of the bench whose AXI resets fall 4 to 7 edges after the offer
     - RTL: all 12 runs pass, one lead of four meets the wait for the acknowledge for a read and one for a write; copy of the RTL: fails twice (SF_ID read as 00008820 after the cut read, 00000102 after the cut write); copy of the bench: fails, no reset met a waiting read or write
   * - F11
     - 9551b57
     - ``signoff run signoff/sf_top.toml --only lock,design,bench,coverage,mutants``, three jobs
     - pass; coverage 99.8% of lines and 99.7% of branches, mutants 28 of 30 and 18 of 20
   * - M1
     - 91ec8fe
     - Murphi message model (``make model``)
     - pass, 10,269,552 states, 116 s
   * - M2
     - 91ec8fe
     - Murphi pipeline model, three sizes
     - pass, 1,491,637 + 717,933 + 428,251 states, 49 s in all
   * - M3
     - 091984a
     - throughput model, 10^6 cycles, seed 1, uniform traffic
     - 1.99998 at depth 32, 1.99907 at depth 16 (implemented rules); 1.99746 and 1.99303 with the rules as first written

Records
=======

* ``bank_placement.rst``: runs B1 to B4 of the partition.
* ``bank_route.rst``: runs B5 to B38, the clock tree trials K1 to K10, the routes R1 to R27 of the partition and the sign-off runs S21 to S27 on them.
* ``coverage.rst``: runs F4 to F6.
* ``netlist_checks.rst``: runs N1 to N13; the later netlist runs are in the table above.
* ``throughput.rst``: run M3 and the scheduling changes it led to.
* ``mutants.rst``: runs F2 and F3 and the testbench changes between them.
* ``top_placement.rst``: runs T2 to T9 of the top.
* ``top_route.rst``: the top's clock tree and routes, T7 to T27.
* ``signoff.rst``: the sign-off runs S1 to S16 and S28.
* ``power_grid.rst``: the grid studies G1 to G13 at both levels.
