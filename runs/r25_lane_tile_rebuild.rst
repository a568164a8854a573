====================================================
r25: the engine rebuilt on the lane-group tile
====================================================

Run r25 builds both levels at commit a912c07, the first build with the
tile's lane-group ECO (646130d), the clock ECO's skew pass (9b42f98) and
the empty recipes of a912c07. It ran as ``make ipe_top-gds
ipe_top-route-image TOP_ROUTE_THREADS=14`` in a clone of main, on a copy
of r23's build whose files were all given one date, so that make went by
the stages' content stamps. This record was written while the top's
detailed route ran; the run had not ended at the session's landing time.

Tile
----

The hold ECO, fill, final and GDS stages and the four views were redone.
The tile's final database, DEF and netlist are byte for byte those of r24
(only the GDS differs, in its header), so r24's figures hold: lane skew
group 8.6 ps at SS and 6.4 ps at FF, five leaf buffers moved, 19 cells
to RVT by the hold repair, setup +9.1 ps and hold +6.1 ps in the stage's
own timing. A single ``make ipe_tile-views`` redid the Liberty views at
SS, TT and FF (one corner per session), the parasitics, the netlist and
the GDS in one run, which a912c07's empty recipes allow.

``signoff run signoff/ipe_tile.toml -j 2 --record`` (39 min, beside the
top's route) gave:

.. code-block:: text

   figures: ... cell_area_um2=3309.7 wire_length_um=1.2979e+05 power_mw=7.9963 period_ns=1 setup_slack_ns=0.009383 hold_slack_ns=0.006076 timed_endpoints=12484
   SIGNOFF PASS ipe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Against r20's recorded figures, setup moved from +9.392 to +9.383 ps and
power from 7.993 to 7.996 mW; hold is +6.076 ps as before.

Top to global route
-------------------

The top's synthesis and scan stages ran again, since both take the tile's
views; the netlist differed only in its source paths, and the scan
database came out byte for byte r23's, so the floorplan to chains stages
were not redone. The tree stage's tree database (top_6_trees.odb) is
r22's byte for byte; its repair and global route read the new tile views
and gave r22's figures to the tenth of a picosecond:

.. code-block:: text

   After repair (tree stage)
     slow tile clock pins 267.8 to 269.1 ps, neighbours within  1.0 ps
     slow top flops 446.0 to 543.0 ps over 10249 flops
     slow tile flops at about 492.3 to 493.7 ps (view insertion 224.6 ps), spread over both levels  97.0 ps
   Repair pass 1: worst setup slack -37.4 ps
   Repair pass 2: worst setup slack 10.0 ps
     slow setup WNS    10.0 ps  TNS       0.0 ps   hold WNS    21.0 ps  TNS       0.0 ps
     fast setup WNS   153.1 ps  TNS       0.0 ps   hold WNS    10.0 ps  TNS       0.0 ps
     slow tile clock pins 248.0 to 265.0 ps, neighbours within 13.3 ps
     slow top flops 454.1 to 562.1 ps over 10249 flops

Global routing had no overflow. The global-route database differs from
r22's, so the detailed route started again at 17:35.

Detailed route
--------------

Violations after each iteration (14 threads), at 20:05, 2 h 30 min in:
31,820, 5,575, 4,467, 366, 49, 27, 27, the same as r22's first seven
iterations. The route was still running when this record landed; r22's
route needed three more iterations (3, 1, 0) and 3 h 26 min in all. The
route ECO, timing ECO, clock ECO, final and GDS stages, the top's
sign-off, the flat runs, the model comparison, the scan flush and the
physical checks of r25 were not run in this session. ``make ipe_top-gds``
in the same clone and build resumes it from the last stage whose database
was written.
