Run table
=========

Each row is one run of a level to the stage named. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the typical-only fakeram views, and 24 ps of setup uncertainty. Placement figures use ideal clocks and are estimates that rest on the typical-only SRAM Liberty. Area is the standard-cell area without SRAMs.

====================  ===========  ===========  ========  ========  =========  ========  =====  ===========  ========================
Run                   Level        Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
====================  ===========  ===========  ========  ========  =========  ========  =====  ===========  ========================
synth-c3              all          synthesis                                                                  first_synthesis.rst
place-c3-slice        sav_slice    placement    +27       0                    0                2,006
place-c3-confirm      sav_confirm  placement    +15       0                    0                1,957
====================  ===========  ===========  ========  ========  =========  ========  =====  ===========  ========================
