Runs
====

One row per run that reached a stage worth recording. Timing is at SS
(0.63 V, 100 C) with the func constraints, 5% derates and 28 ps of setup
uncertainty; hold is at FF with 8 ps. Figures through a memory rest on the
macros' typical-only views and are estimates. Placement figures use wires
estimated from placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - r01_first_synthesis
     - hsr_lane
     - synthesis
     - met by estimate
     - 0
     - not timed
     - n/a
     - n/a
     - 4,179
     - 28,694
   * - r01_first_synthesis
     - hsr
     - synthesis
     - met by estimate
     - 0
     - not timed
     - n/a
     - n/a
     - 3,017
     - 20,237
   * - r02_first_placement
     - hsr_lane
     - placement, scan stitched
     - +53.5
     - 0
     - not timed
     - none at trial global route
     - not run
     - 4,179 (synthesized)
     - 30,386
   * - r02_first_placement
     - hsr
     - placement, scan stitched
     - +59.9
     - 0
     - not timed
     - 90 spots over by 1 to 2 at trial global route
     - not run
     - 3,017 (synthesized)
     - 31,925
   * - r04_first_routing (L6)
     - hsr_lane
     - GDS
     - +42.8
     - 0
     - +13.2
     - 1
     - 0
     - 4,785
     - 30,848
   * - r04_first_routing (T8)
     - hsr
     - detailed route
     - +22.2 (global route)
     - 
     - +1.4
     - 100
     - 2,496
     - 
     - 59,228
   * - r05_top_spine (T9)
     - hsr
     - GDS
     - -108.3
     - -5,588.5
     - +12.2
     - 45
     - 0
     - 74,602
     - 65,819
   * - r05_top_spine, sign-off
     - hsr_lane
     - full sign-off
     - +49.9
     - 0
     - +12.9
     - 
     - 0
     - 4,745
     - 26,775 (synthesized)

   * - r06_top_timing (T10)
     - hsr
     - GDS, sign-off timing
     - +11.9 (sign-off)
     - 0
     - +11.9
     - 6
     - 49,485 V6 spacing markers (sign-off)
     - 74,739
     - 68,604
   * - r06_top_timing (T11)
     - hsr
     - GDS, sign-off timing
     - -39.6 (sign-off)
     - -39.6
     - met
     - 
     - not run
     - 74,770
     - 69,607
   * - r06_top_timing (T11 with ECO)
     - hsr
     - ECO, GDS, sign-off timing
     - +21.4 (sign-off)
     - 0
     - +10.6
     - 
     - not run
     - 74,770
     - 69,607
   * - r08_top_signoff (T12)
     - hsr
     - GDS, full sign-off
     - +26.5 (sign-off)
     - 0
     - +11.5
     - 14
     - 0 judged (sign-off)
     - 74,768
     - 68,923
   * - r08_top_signoff (T13, r09)
     - hsr
     - routed, stopped by the ECO stage
     - +11.9 (flow, after routing)
     - 0
     - +12.1
     - 
     - 315,776 M6 end-of-line markers in the grid
     - 
     - 
   * - r08_top_signoff (T14, r10)
     - hsr
     - detailed route, stopped
     - -184 (flow, after routing)
     - -708
     - +12.2
     - 39
     - 1 after routing
     - 
     - 
   * - r08_top_signoff
     - hsr_lane
     - full sign-off (SIGNOFF PASS)
     - +49.9
     - 0
     - +12.9
     - 
     - 0
     - 4,745
     - 30,848
   * - r12_top_cells_and_clocks (first try)
     - hsr
     - detailed route, stopped at the ECO stage
     - +23.0 (flow, routed)
     - 0
     - -17.7
     - 1 edge by 1
     - 72 shorts after the routed repair
     - 
     - 37,614 at global route
   * - r12_top_cells_and_clocks (second try)
     - hsr
     - detailed route, stopped at the ECO stage
     - +46.0 (flow, routed)
     - 0
     - -0.9
     - 1 edge by 1
     - 40 M6 shorts, 48 faults
     - 
     - 37,857 at global route
   * - r12_top_cells_and_clocks
     - hsr
     - GDS
     - +61.9 (flow, routed)
     - 0
     - +6.3
     - 9 edges by 1
     - 0 (router)
     - 6,034 (own cells)
     - 41,237
   * - r13_spine_mesh
     - hsr
     - final database
     - +79.2 (flow, routed)
     - 0
     - +6.1
     - 10 edges by 1
     - 0 (router)
     - 6,091 (own cells)
     - 42,046
   * - r14_leakage_recovery
     - hsr_lane
     - leakage recovery, views; sign-off timing
     - +10.0 (flow), +15.3 (sign-off)
     - 0
     - +14.6 (flow), +14.3 (sign-off)
     - 
     - 0 (router)
     - 4,785
     - 30,848
   * - r14_leakage_recovery
     - hsr
     - leakage recovery, views
     - +10.0 (flow)
     - 0
     - +11.0 (flow)
     - 
     - 0 (router)
     - 74,634
     - 67,649
   * - r15_signoff
     - hsr_lane
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +15.3
     - 0
     - +14.3
     - 
     - 0
     - 4,745
     - 30,848
   * - r15_signoff
     - hsr
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +15.3
     - 0
     - +7.6
     - 6 edges by 1
     - 0
     - 6,032 (own cells)
     - 41,305
   * - r16_rev2_eco
     - hsr_rev2
     - functional ECO on release 1.0, sign-off of everything but the record
     - +14.8
     - 0
     - +7.6
     - not reported by the incremental router
     - 0
     - 6,052 (own cells)
     - 41,453
   * - r17_signoff
     - hsr_lane
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +15.3
     - 0
     - +14.3
     - 
     - 0
     - 4,745
     - 30,848
   * - r17_signoff
     - hsr
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +15.3
     - 0
     - +7.6
     - 6 edges by 1
     - 0
     - 6,032 (own cells)
     - 41,305
   * - r17_signoff
     - hsr_rev2
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +14.8
     - 0
     - +7.6
     - not reported by the incremental router
     - 0
     - 6,052 (own cells)
     - 41,453
   * - r18_respin
     - hsr_respin
     - full sign-off of the first respin layout (FAIL: pins moved, removal in shift mode)
     - +15.2
     - 0
     - -31.7 (removal in shift mode)
     - 8 edges by 1
     - 0
     - 5,756 (own cells)
     - 38,233
   * - r19_signoff
     - hsr_lane
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +15.3
     - 0
     - +14.3
     - 
     - 0
     - 4,745
     - 30,848
   * - r19_signoff
     - hsr
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +15.3
     - 0
     - +7.6
     - 6 edges by 1
     - 0
     - 6,032 (own cells)
     - 41,305
   * - r19_signoff
     - hsr_rev2
     - full sign-off from a clean checkout (SIGNOFF PASS)
     - +14.8
     - 0
     - +7.6
     - not reported by the incremental router
     - 0
     - 6,052 (own cells)
     - 41,453
   * - r19_signoff
     - hsr_respin
     - full sign-off from a clean checkout (FAIL: port buffers, cell area goal)
     - +19.8
     - 0
     - +4.6
     - 13 edges by 1
     - 0
     - 5,922 (own cells)
     - 41,037
   * - r20_respin_scenes
     - hsr_respin
     - layout to views with the fast scene read first, own checks; no sign-off
     - +10.0 (flow, after recovery)
     - 0
     - +7.0 (flow, after recovery)
     - 11 edges by 1
     - 0
     - 5,871 (own cells)
     - 40,034
   * - r21_respin_signoff
     - hsr_respin
     - sign-off on the session build (SIGNOFF PASS), not a clean checkout
     - +18.5
     - 0
     - +5.8
     - 11 edges by 1
     - 0
     - 5,905 (own cells)
     - 40,492
   * - r22_respin_hold
     - hsr_respin
     - hold padded to the margin alone, sign-off on the session build
       (SIGNOFF PASS), not a clean checkout
     - +20.7
     - 0
     - +1.1
     - 12 edges by 1
     - 0
     - 5,597 (own cells)
     - 35,690
   * - r23_signoff
     - all four levels
     - clean-checkout ``make signoff`` of ``a125a0d``: SIGNOFF PASS for the
       lane, releases 1.0, 1.1 and 1.2; figures of the respin
     - +20.7
     - 0
     - +1.1
     - 12 edges by 1
     - 0
     - 5,597 (own cells)
     - 35,690
   * - r24_rev3_eco
     - hsr_rev3
     - revision 3 as a metal-only change on release 1.2, session build;
       figures of the ECO stage's own timing on sign-off's extraction, not
       yet a passing sign-off
     - +19.8
     - 0
     - +1.1
     - n/a (no new global route)
     - 0 (routing check of the spliced layout)
     - 5,597 (own cells, unchanged)
     - 35,690 (unchanged)
   * - r25_signoff
     - hsr_lane, hsr, hsr_rev3
     - clean checkout of ``3dd47c9``: ``make signoff`` stopped after the
       lane and release 1.0 (both PASS); revision 3's sign-off run by hand
       on the same build: SIGNOFF PASS, 30 checks
     - +20.7
     - 0
     - +1.1
     - n/a (no new global route)
     - 0
     - 5,597 (own cells)
     - 35,690
   * - r26_signoff
     - all five levels
     - clean-checkout ``make signoff`` of ``b141298``: SIGNOFF PASS for the
       lane and releases 1.0 to 1.3, own checks of the four tops and
       ``--release`` on revision 3 passing on the same build; figures of
       revision 3
     - +20.7
     - 0
     - +1.1
     - n/a (no new global route)
     - 0
     - 5,597 (own cells)
     - 35,690
   * - r27_read_ahead
     - hsr_lane
     - ``make signoff`` of ``e7cbdc9`` with the lane's read-ahead: SIGNOFF
       PASS, 27 checks; own checks pass; ``--release`` PASS, 28 checks
     - +15.7
     - 0
     - +11.5
     - 1 track over the adjusted capacity on 1 edge, free tracks left
     - 0
     - 4,740 (placed)
     - 30,595 (26,121)
   * - r27_read_ahead
     - hsr_rev3
     - the same run: revision 3 in a fresh layout with the respin's stages
       (release 1.3.1), SIGNOFF PASS, 30 checks; ``--release`` PASS, 31
       checks; own checks pass but the bound on hold buffers (2,327 of at
       most 2,320)
     - +16.4
     - 0
     - +3.1
     - 10 tracks over the adjusted capacity on 10 edges, all with free
       tracks
     - 0
     - 5,599 (own cells)
     - 36,530

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_input_ring.rst, r04_first_routing.rst, r05_top_spine.rst,
r06_top_timing.rst, r08_top_signoff.rst, r11_mutants.rst (bench and
mutants checks only, so it has no row above), r12_top_cells_and_clocks.rst,
r13_spine_mesh.rst, r14_leakage_recovery.rst, r15_signoff.rst, r16_rev2_eco.rst, r17_signoff.rst, r18_respin.rst, r19_signoff.rst,
r20_respin_scenes.rst, r21_respin_signoff.rst, r22_respin_hold.rst, r23_signoff.rst, r24_rev3_eco.rst, r25_signoff.rst, r26_signoff.rst and r27_read_ahead.rst. The figures that the sign-off
command records are in signoff.csv.
