Integration notes
=================

The validator is handed to chip integration as one hard block, ``sav_top``, with its four slices and its confirm partition already placed inside it. You place it in each of the 32 pipelines between the parser on its west side and the forwarding block on its east side.

Each figure names the run that made it. Release 1.1 is commit ``7cccd9b`` and the layout of run ``make-signoff-5``: ``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone whose build folder was empty before make built every level in it, in four starts, each stopped on a fault that the next commit fixed. Every level passes its sign-off (runs ``signoff-slice-11``, ``signoff-confirm-12`` and ``signoff-top-13``). Release 1.1 differs from release 1.0 (commit ``9461a2d``, run ``make-signoff-4``) in the confirm's core, 1.296 um narrower inside the same outline, its M5 straps, and the top's clock and routing, which were built again. The slice is the same layout. Figures of earlier runs (``make-signoff-4``, ``views-3``, ``sensor-1``) stand where the release 1.1 layout was not measured again, and each says so.

Views
-----

``make handoff-views`` writes the views of the block into ``build/views/`` from the final layout of each level, and then reads each of them back (section Checking the views). Run ``views-3`` wrote them by ``make views`` from the layouts of run ``make-signoff-4``, the same databases that the sign-off runs ``signoff-top-11``, ``signoff-slice-10`` and ``signoff-confirm-10`` read. Runs ``views-1`` and ``views-2`` had written them from the eighth pass's layout and from that of ``make-signoff-3``. The make variable ``VIEWS_RUN`` names the run in the views' headers. The first build of run ``views-3`` left it at its default, then ``views-1``, so its files named that run; ``make views VIEWS_RUN=views-3`` built them again in the same clone with their right name, and the default now names the commit.

=================  ================================================  ============================================================
View               File in ``build/views/``                          Content
=================  ================================================  ============================================================
GDS                ``gds/sav_top.gds``                               full layout with the four slices and the confirm, the sensor
                                                                     and the SRAMs as empty cells
LEF abstract       ``lef/sav_top.lef``                               outline, signal pins on M4, M5 and M7, VDD and VSS on the M7
                                                                     straps, M1 to M7 obstructed over the whole outline
Liberty            ``lib/sav_top_ss.lib``, ``_tt``, ``_ff``          timing model of each corner in function mode, with the
                                                                     measured clock insertion in its tree arcs, not derated
netlists           ``netlist/sav_top.v``, ``sav_slice.v``,           each level without fill and tap cells
                   ``sav_confirm.v``
SPEF               ``spef/sav_top.spef``, ``sav_slice.spef``,        each level's parasitics from the final stage's extraction,
                   ``sav_confirm.spef``                              for all three corners
SDC, project       ``sdc/project/sav_top.func.sdc``,                 the constraints as signed off, which source the sign-off's
                   ``sav_top.shift.sdc``                             port budget helper
SDC, hand-off      ``sdc/sav_top.func.sdc``, ``sav_top.shift.sdc``   the same constraints standing alone, with figures per corner
sensor views       ``lef/thermal_sensor.lef``,                       LEF and Liberty of ``thermal_sensor``
                   ``lib/thermal_sensor_ss.lib``, ``_tt``, ``_ff``
clock insertion    ``clock_insertion.rst``                           the table of section Clock insertion
checksums          ``manifest.txt``                                  MD5 of each view
IR report          written by ``make sensor-ir``                     static IR drop at the sensor's supply pins
=================  ================================================  ============================================================

GDS and LEF
~~~~~~~~~~~

The GDS holds each partition's layout, cell for cell, under the top with the kit's cell layouts. The sensor (cell ``thermal_sensor``, instance ``u_sensor``) is an empty cell, since the block has only its abstract. Its GDS comes from the sensor's owner, and you merge it in place of the empty cell under the same name. The SRAM cells (``fakeram_256x64``, ``fakeram_256x128`` and ``fakeregfile_64x64``) are empty as well, because the kit has no layout for them. Layer 31/0 holds each level's placement blockages, which draw nothing. In the partitions they reach 1 um beyond the outline round the SRAMs' halos.

Read the abstract after the kit's technology LEF (``asap7_tech_1x_201209.lef``). It obstructs M1 to M7 over the whole outline, the M7 supply straps included, so you connect VDD and VSS to the straps from M8.

Timing the netlist
~~~~~~~~~~~~~~~~~~

Read ``sav_slice.v``, ``sav_confirm.v`` and ``sav_top.v`` and link ``sav_top``. Read ``sav_top.spef`` for the top, and each partition's SPEF once for each of its instances, under that instance's path (``u_slice0`` to ``u_slice3`` and ``u_confirm``). The kit has one set of extraction rules, so the same parasitics serve SS, TT and FF. Read the kit's cell Liberty of the corner, its typical SRAM views at every corner, and the sensor's Liberty of the corner.

The kit's flop Liberty puts a condition on the clock gates' falling arc, which stops the clock through a gate held open in shift mode. The sign-off and the flat checks time with a copy that leaves the condition out, and you must do the same. Time recovery, removal and clock-gating checks as well, as the sign-off does.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints count every port budget from the register nearest the block's mean clock arrival, which the sign-off's helper procedure ``at_mean_arrival`` finds in the session. That procedure comes only with the sign-off's installation. The hand-off constraints stand alone. They give the reference register's late and early arrival as figures for each corner, measured flat on the final layout, and they need the variable ``sav_top_corner`` set to ``SS``, ``TT`` or ``FF`` before they are read. Every maximum delay takes the late arrival and every minimum the early one, at outputs as at inputs, because the timer takes the register's arrival that way. The output delay of ``alarm`` keeps its plain figure, because its only path is a bound that ignores clock latency, where the timer leaves the reference out. The hand-off files also propagate the clocks, select on-chip variation and give the partitions' SRAMs their 10% derate, as the partitions' own constraints do. They are written by ``scripts/views_sdc.py``.

The reference registers and their arrivals are the same in both modes (run ``views-3``).

======  ============  =============================================================================  =========  ==========
Corner  Clock         Reference register                                                             Late (ps)  Early (ps)
======  ============  =============================================================================  =========  ==========
SS      ``clk``       ``u_slice2/g_class[3].u_class.g_bank[1].u_bank.g_hold[0].address[1]$_DFF_P_``  557.92     490.03
SS      ``ring_clk``  ``u_ring.u_sensor_registers.last_code[10]$_SDFFE_PN0P_``                       325.61     288.65
TT      ``clk``       ``u_slice0/iface_s4[4]$_DFF_P_``                                               414.87     366.43
TT      ``ring_clk``  ``u_ring.u_sensor_registers.last_code[10]$_SDFFE_PN0P_``                       246.36     218.52
FF      ``clk``       ``u_confirm/u_hold.g_held[1].word_hold[222]$_DFF_P_``                          334.64     293.72
FF      ``ring_clk``  ``u_ring.u_sensor_registers.last_code[0]$_SDFFE_PN0P_``                        203.13     180.46
======  ============  =============================================================================  =========  ==========

Outline and pins
----------------

The outline is 466.128 x 205.200 um (2.27:1), fixed at RTL freeze. The block routes up to M7, so the layers above M7 are free for the chip over it.

Every signal pin stands on the die edge. The table gives each group of ports with its edge, its layer, the stretch of the edge that its pins take and the number of pins, as ``scripts/pin_table.tcl`` reads them from the top's final database of runs ``make-signoff-3`` and ``make-signoff-4``, which gave the same table. Positions are measured from the south-west corner, as x on the north and south edges and as y on the west and east edges. Here ``ring_*`` stands for the 132 data and handshake ports of the ring, and ``scan_*`` for ``scan_en``, ``scan_in`` and ``scan_out``.

==============  =====  =====  ====================  ====
Ports           Edge   Layer  Along the edge (um)   Pins
==============  =====  =====  ====================  ====
``pkt_*``       west   M4     y 32.880 to 174.888   156
``verdict_*``   east   M4     y 100.176 to 108.264  19
``ring_*``      north  M5     x 0.816 to 19.944     132
``ring_rst_n``  north  M5     x 7.728 to 7.752      1
``ring_clk``    north  M5     x 11.088 to 11.112    1
``alarm``       north  M5     x 179.856 to 179.880  1
``scan_*``      south  M5     x 179.856 to 191.784  33
``rst_n``       south  M5     x 190.032 to 190.056  1
``clk``         south  M7     x 233.024 to 233.056  1
==============  =====  =====  ====================  ====

The ring's ports and its clock and reset stand on the north edge over the west strip (x 0 to 20), beside the ring logic. The address ports stand south of the register file at the north end of the west strip. ``alarm`` on the north edge, and ``rst_n`` and the scan ports on the south edge, stand at the ends of the vertical channel between the slices (x 179.84 to 191.84). ``clk`` stands alone on an M7 track at the middle of the south edge, at the foot of the clock trunk. VDD and VSS are the M7 straps (section Power). The database also carries supply pin shapes at the edge ends of the M1 and M2 rails and the M6 straps, which the abstract leaves out.

Every input assumes a ``BUFx4_ASAP7_75t_R`` driver and every output a 10 fF load. Each budget is counted from the register nearest the block's mean clock arrival (section Hand-off constraints), and every minimum delay is 0.

=====================================  =====  ============  ============================================
Ports                                  Mode   Clock         Budget outside the block
=====================================  =====  ============  ============================================
``pkt_*``                              func   ``clk``       input delay 320 ps of 800 ps
``verdict_*``                          func   ``clk``       output delay 360 ps of 800 ps
``ring_*``                             func   ``ring_clk``  input and output delay 2.0 ns of 4.0 ns
``scan_in[14:0]``, ``scan_out[14:0]``  func   ``clk``       input and output delay 100 ps of 800 ps
``scan_in[15]``, ``scan_out[15]``      func   ``ring_clk``  input and output delay 2.0 ns of 4.0 ns
data and scan ports                    shift  own clock     input and output delay 3.0 ns of 10 ns
``rst_n``, ``ring_rst_n``              both   own clock     asynchronous, at most 800 ps from the pin to
                                                            the first synchronizer stage
``alarm``                              both   ``ring_clk``  asynchronous, at most 1.0 ns from the sensor's
                                                            ``over_temp`` to the pin, timed
``scan_en``                            both                 constant, 0 in func and 1 in shift
=====================================  =====  ============  ============================================

In shift mode ``pkt_*``, ``verdict_*`` and chains 0 to 14 refer to ``clk``, and ``ring_*`` and chain 15 to ``ring_clk``. The scan ports carry nothing in function mode. Chains 0 to 9 pass straight to partition pins that keep 400 ps of their own, so the top's core scan ports get 100 ps. The reset pins have no hold requirement, and their 800 ps bound covers only the wire inside the block, from the pin to the synchronizer.

The constraints bound the wire from the sensor's ``over_temp`` to ``alarm`` to 1,000 ps in function mode and 4,000 ps in shift mode, and the timer times both bounds (section Thermal sensor). Treat ``alarm`` as an asynchronous level and synchronize it in the chip.

Clocks and resets
-----------------

Drive ``clk`` at 1.25 GHz and ``ring_clk`` at 250 MHz, asynchronous to each other, and both at 100 MHz in shift mode. The block is built for every flop and SRAM inside it to see ``clk`` 490 ps to 590 ps after the pin, with at most 100 ps of skew, and section Clock insertion gives the measured figures. Balance the parser's launching registers and the forwarding block's capturing registers to the block's mean arrival, 522.6 ps at SS, 389.4 ps at TT and 313.0 ps at FF (run ``views-3``). The Liberty models carry the measured insertion delay.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active low. Each passes through a two-stage synchronizer in its own domain (``u_reset.u_core_sync`` and ``u_reset.u_ring_sync``), and the flops take the result as a synchronous reset, because no scan flop of the kit has an asynchronous reset. Each domain also takes the other's synchronized reset through a second synchronizer (``u_reset.u_ring_to_core`` and ``u_reset.u_core_to_ring``), so either pin resets the two-clock buffer and the response FIFO on both sides. The top drives each partition's ``rst_n`` from a register, and the partition registers it again.

Hold each pin low for at least 40 ns, which is ten ``ring_clk`` periods, with both clocks running at their functional periods. Interface, section Resets, gives that minimum and Specification, section Resets, derives it. After a scan test, apply both resets in the same way. The sequence seen at the ports is the following, in rising edges of the clock named:

===============================================  =============================================
Event                                            When
===============================================  =============================================
core in reset, ``verdict_valid`` at 0            by the 4th ``clk`` edge after ``rst_n`` falls
``ring_in_ready`` and ``ring_out_valid`` at 0    by the 5th ``ring_clk`` edge after either pin
                                                 falls
core out of reset                                at the 3rd ``clk`` edge after ``rst_n`` rises
partitions out of reset                          two ``clk`` cycles after the core
memories cleared, keys answered with pass        256 ``clk`` cycles after a core reset
                                                 (``CLEAR_CYCLES``)
ring requests served                             276 ``clk`` cycles after a core reset
                                                 (``CLEAR_CYCLES`` + 20)
``ring_in_ready`` at 1 again, if the buffer has  by the 8th ``ring_clk`` edge after the later
room                                             pin rises
===============================================  =============================================

A key in the ``clk`` cycle that ends with the core's third edge gets a verdict, and a key before it is ignored. Requests that arrive during the clear wait in the buffer.

Clock insertion
---------------

The table gives the insertion delay of each clock at the clock pins of every flop and SRAM of the block, flat across the levels, from the block's pin to each sink and midway between the early and the late arrival. The sensor's clock pin is left out. The SRAMs have only a typical Liberty view, which serves every corner, so their arrivals are estimates. The table was measured in run ``views-3`` and written by ``scripts/views_clock.py``. Run ``views-3`` is ``make views`` in the clone and build folder of run ``make-signoff-4``, on the layout of release 1.0.

============  =====  ======  ======  ============  =========  ============  =========
Clock         Mode   Corner  Sinks   Minimum (ps)  Mean (ps)  Maximum (ps)  Skew (ps)
============  =====  ======  ======  ============  =========  ============  =========
``clk``       func   SS      15,768  492.0         522.6      575.1         83.1
``clk``       func   TT      15,768  363.7         389.4      440.3         76.6
``clk``       func   FF      15,768  287.8         313.0      362.8         75.0
``clk``       shift  SS      15,768  492.0         522.6      575.1         83.1
``clk``       shift  TT      15,768  363.7         389.4      440.3         76.6
``clk``       shift  FF      15,768  287.8         313.0      362.8         75.0
``ring_clk``  func   SS      208     199.8         314.1      342.7         142.8
``ring_clk``  func   TT      208     136.6         244.0      272.2         135.6
``ring_clk``  func   FF      208     103.4         205.6      233.0         129.6
``ring_clk``  shift  SS      208     199.8         314.1      342.7         142.8
``ring_clk``  shift  TT      208     136.6         244.0      272.2         135.6
``ring_clk``  shift  FF      208     103.4         205.6      233.0         129.6
============  =====  ======  ======  ============  =========  ============  =========

At SS, ``clk`` reaches the sinks at 492.0 to 575.1 ps with 83.1 ps of skew (run ``views-3``), within the build target of 490 to 590 ps and 100 ps. These are the figures of the flat clock check on the same layout (run ``make-signoff-4``). Shift mode gives the same arrivals. The earliest ``ring_clk`` sink is the two-clock buffer's write clock (199.8 ps at SS), and the 207 ring flops see 275.8 to 342.7 ps.

Each corner's Liberty model carries the earliest and latest arrival of each clock in function mode as its minimum and maximum clock tree arcs, for the rising and the falling edge.

On-chip variation
-----------------

The block is timed with derates of 5% early and late on cell and net delays, and of 10% on the cells that have only a typical view (the SRAMs, the two-clock buffer and the sensor). The hand-off constraints carry these derates, so a session that times the netlist needs nothing more.

The Liberty models are not derated. ``write_timing_model`` leaves the derates out, and no factor scales them in afterwards, because an input's setup and hold arcs fold the block's data path and clock path into one figure that a single factor cannot derate. When you time with the models, derate the block's instance as the rest of the chip (0.95 early and 1.05 late on cell delays), which covers its clock tree and clock-to-output arcs. The inputs' setup and hold arcs stay nominal. The block's own variation costs the data inputs up to the slack below (run ``views-3``, function mode), which you keep as margin on those ports or close on the netlist.

======  ===========  ==========  =========
Corner  Inputs       Setup (ps)  Hold (ps)
======  ===========  ==========  =========
SS      ``pkt_*``    42.8        43.4
SS      ``ring_*``   57.8        39.5
SS      ``scan_in``  45.4        44.9
TT      ``pkt_*``    31.0        31.5
TT      ``ring_*``   40.7        28.3
TT      ``scan_in``  35.2        34.4
FF      ``pkt_*``    24.3        24.8
FF      ``ring_*``   28.3        22.0
FF      ``scan_in``  28.7        27.9
======  ===========  ==========  =========

The models give each output one clock-to-output arc an edge, and ``write_timing_model`` draws it from the latest arrival, with the clock ideal at the pin. For hold at the chip's registers behind the block's outputs the earliest arrival counts, which comes earlier by the spread between the late and early clock paths inside the block, and the chip's clock buffer at the block's ``clk`` pin sees that pin as one lumped load. On a slice's output at FF these two hid 18 ps of hold at the top (run ``hold-view-probe``; record Tenth pass: the top's second routed repair, section Why the top passes hold where flat timing fails): 11.7 ps in the arc and 6.5 ps at the clock pin. They were not measured on ``sav_top``'s own outputs. Keep hold margin of that size at the registers that the block's outputs reach, or time hold there on the netlist and its SPEF, as the block itself does (its flat timing check).

The resets lose 3.1 ps of setup at the most (``rst_n`` at SS), since their bounds ignore the clock's latency. Where a path runs through an SRAM, its figure rests on the SRAM's typical-only Liberty and is an estimate.

Scan
----

The block is tested through scan alone. Every flop of every level is a scan flop of the kit and lies on one of 16 chains. The SRAMs, the register file and the sensor are not on a chain, and the block has no memory test of its own.

With ``scan_en`` at 1, every flop takes its scan input and every clock gate is open, since each gate's SE pin is on ``scan_en``. Drive both clocks at 100 MHz, shift one bit per rising edge of the chain's clock into ``scan_in[n]``, and sample ``scan_out[n]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``. ``scan_en`` is the block's only test enable. In function mode you must hold it at 0, and hold ``scan_in`` at a fixed level. The scan shift check that ``make signoff`` runs (``scripts/scan_shift.sh``) passes a pattern through all 16 chains of the final netlists with both resets held high. In run ``make-signoff-3`` it passed on every chain, with the lengths and polarities of the table below.

The table gives each chain with its level, its clock and its length, as ``scripts/scan_chains.py`` traces them from ``scan_out[n]`` back to ``scan_in[n]`` through every buffer and inverter. It read the final netlists of runs ``make-signoff-3`` and ``make-signoff-4``, which gave the same table. A chain marked as inverting gives out the complement of the bit shifted in.

=====  ======================  ============  =====  =========
Chain  Level                   Clock         Flops  Inverting
=====  ======================  ============  =====  =========
0      ``u_slice0``, chain 0   ``clk``       1,244  no
1      ``u_slice0``, chain 1   ``clk``       1,243  yes
2      ``u_slice1``, chain 0   ``clk``       1,244  no
3      ``u_slice1``, chain 1   ``clk``       1,243  yes
4      ``u_slice2``, chain 0   ``clk``       1,244  no
5      ``u_slice2``, chain 1   ``clk``       1,243  yes
6      ``u_slice3``, chain 0   ``clk``       1,244  no
7      ``u_slice3``, chain 1   ``clk``       1,243  yes
8      ``u_confirm``, chain 0  ``clk``       953    yes
9      ``u_confirm``, chain 1  ``clk``       952    no
10     top, core logic         ``clk``       772    no
11     top, core logic         ``clk``       772    no
12     top, core logic         ``clk``       772    no
13     top, core logic         ``clk``       771    yes
14     top, core logic         ``clk``       771    yes
15     top, ring logic         ``ring_clk``  207    yes
=====  ======================  ============  =====  =========

Chain *n* of the block runs from ``scan_in[n]`` to ``scan_out[n]``. A partition's chain *k* runs from its own ``scan_in[k]`` to ``scan_out[k]``, and the top joins those pins to its ports with no flop of its own between them.

====================  ======  ======  ===========
Level                 Chains  Flops   Clock gates
====================  ======  ======  ===========
``sav_slice``, each   2       2,487   52
``sav_confirm``       2       1,905   11
``sav_top``, its own  6       4,065   342
block                 16      15,918  561
====================  ======  ======  ===========

The longest chain sets the shift: one load takes 1,244 cycles, or 12.44 us at 10 ns.

Thermal sensor
--------------

The block contains the thermal and droop sensor as a black box of 14 x 10 um at the crossing of the four slices, with a 3 um keep-out. Its views are generated by ``scripts/sensor_views.py`` from the sensor's figures, with the same timing at the SS, TT and FF corners and no power in its Liberty. Its 0.6 mA is counted as 0.42 mW at the typical corner (0.7 V) in the sign-off power settings. Its ``over_temp`` level leaves the block on ``alarm`` without a register and is valid in reset too. The block's GDS holds the sensor as the empty cell ``thermal_sensor``. Its layout comes from the sensor's owner, and you merge it in place of that cell (section Views).

The figures below come from run ``make-signoff-4``, the layout of release 1.0, whose ``make signoff`` ran the three sensor checks and their bad cases after the sign-off runs ``signoff-slice-10``, ``signoff-confirm-10`` and ``signoff-top-11``. The timing read those runs' outputs, and the keep-out and the drop the final databases of the three levels. Two rows of the drop table come from the earlier run ``sensor-1`` on the eighth pass's layout (run ``route-key-top``), as marked. ``make sensor-checks`` runs the three checks, each followed by its bad case.

Interface timing
~~~~~~~~~~~~~~~~

The rising edge of ``ring_clk`` at the sensor's ``clk`` pin captures its inputs ``enable`` and ``select[1:0]`` and launches its outputs ``code[11:0]`` and ``code_valid``. The sensor's Liberty views already carry the figures of the specification (section Memories and sensor) at all three corners, which are 150 ps of setup and 60 ps of hold at the inputs, and outputs valid 350 ps after the edge and never before it. The block's constraints derate the sensor's delays by 10%, so the timer takes the outputs as valid 385 ps after the edge on the late side.

``make sensor-timing`` (``scripts/sensor_timing.sh``) loads the block flat from the three sign-off folders, as the flat timing does, and times the worst setup and hold path at each of the 16 pins in both modes at SS and FF. It fails when a figure of a view differs from the specification, when a pin has no path, when a path runs on a clock other than ``ring_clk``, when a slack is negative, or when a view, a session or its results cannot be read.

===============  ================  ========  ========  ========  ========
Group            Worst pin         func SS   func FF   shift SS  shift FF
===============  ================  ========  ========  ========  ========
setup, inputs    ``select[0]``     +3,401.3  +3,534.8  +9,401.3  +9,534.8
setup, outputs   ``code_valid``    +3,130.9  +3,376.7  +9,130.9  +9,376.7
hold, inputs     ``enable``        +223.5    +132.6    +223.5    +132.6
hold, outputs    ``code[0]``       +80.3     +15.5     +80.3     +15.5
===============  ================  ========  ========  ========  ========

The table gives the worst slack of each group in ps (run ``make-signoff-4``) and the pin where it lies at every corner. Every path starts or ends at the ring side's sensor registers (``u_ring.u_sensor_registers``) and runs on ``ring_clk`` at both ends. The smallest margin is the hold of ``code[0]`` at FF, 15.5 ps.

``over_temp`` is an asynchronous level without an arc in the sensor's Liberty. The constraints bound its wire to its synchronizer to 1,000 ps, and its wire to ``alarm`` to 1,000 ps in function mode and 4,000 ps in shift mode. Both wires are timed against their bounds. OpenSTA warns that the pin is not a valid start point (warning 1554 in every session), but it still reports both paths.

Keep-out
~~~~~~~~

The specification keeps every cell, tap and end cap 3 um from the sensor's outline (sections Memories and sensor and Floorplan). ``make sensor-keepout`` (``scripts/sensor_keepout.sh``) measures every standard cell of the top's final database and of the slice and confirm layouts, each placed and mirrored as its copies stand in the top. Logic cells, taps, row-end taps and fill cells all count. The kit has no end cap cell, and the flow's row-end taps take its place. Fill cells count as well, because the keep-out asks for room free of cells and names no exception. A cell's clearance is the larger of its two gaps to the outline, as a rectangular keep-out counts it, and the check fails under 3 um. It also fails when the sensor or a partition layout cannot be found or read.

============  =====  ======================================  ==============  =====
Kind          Level  Nearest cell                            Clearance (um)  Side
============  =====  ======================================  ==============  =====
row-end tap   top    ``PHY_EDGE_ROW_361_east_1_Left_698``    3.010           east
logic         top    ``_20210_``                             3.084           south
fill          top    ``FILLER_348_3384``                     3.084           south
tap           top    ``TAP_TAPCELL_ROW_361_west_5794``       4.104           west
============  =====  ======================================  ==============  =====

No cell lies within the keep-out (run ``make-signoff-4``). The slices' nearest cells are their own row-end taps, 3.042 um from the outline in ``u_slice1`` and ``u_slice3`` and 3.058 um in ``u_slice0`` and ``u_slice2``. The confirm has no cell within 20 um.

Supply drop at the sensor pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sensor-ir-workload`` (``scripts/sensor_ir.sh``) solves the static drop on VDD and VSS from the M7 straps and reads it at the sensor's M5 pins, as a share of the typical supply of 0.7 V, against 1%. The sensor draws its own 0.6 mA at its pins and the register file 0.5 mW. The top's cells take the activity of the bench's sustained workload (``+test=workload``) that the top's sign-off run counted on the final netlist for its power check, over the same window, the loaded phase from 17,039 ns to 35,756 ns. That activity gives every pin a toggle rate and a duty, which OpenROAD takes with ``set_power_activity``, so no VCD or SAIF file is needed. The parasitics are the sign-off's typical extraction. The check fails when the activity does not come from the workload or was counted over another window, when it covers less than 95% of the pins, when more than 1% of its entries name no pin, when the parasitics miss a driver, or when a file cannot be read. With ``--signoff none`` the script gives the earlier estimate with the kit's default activity.

====================================  ================  ================  ==============
Activity of the top's cells           VDD pin           VSS pin           Worst cell pin
====================================  ================  ================  ==============
workload                              1.12 mV, 0.161%   0.78 mV, 0.112%   1.04%
workload, sensor current left out     0.07 mV, 0.009%   0.04 mV, 0.006%   1.03%
kit default, placement parasitics     1.20 mV, 0.171%   0.83 mV, 0.119%   3.59%
====================================  ================  ================  ==============

The first row comes from run ``make-signoff-5`` and the other two from run ``sensor-1``, on the eighth pass's layout. The last column gives the worst drop at any cell pin of the top, on either net. In run ``sensor-1`` the top's own cells drew 13.5 mW at the workload, against 58.2 mW with the default activity, and the drop at the sensor pins comes almost wholly from the sensor's own current. The figures are estimates, because the sensor's and the register file's currents are the specification's figures and not characterized ones, and because the workload's activity comes from a simulation without cell delays, which leaves glitches out. The partitions' current is left out, since it reaches their M6 pins straight from the straps and shares no resistance with the sensor's path.

Power
-----

VDD and VSS are the top's M7 straps, which run north and south over the whole block. Each strap is 0.544 um wide, a VDD strap and a VSS strap stand 0.2 um apart, and the pairs repeat every 10.8 um, which gives 44 straps of each net from x 2.428 to 462.656 um. They are the block's only supply pins in the abstract. Connect the chip's grid to them from M8, with vias at every crossing.

Under the straps every level has the same lower grid: M1 and M2 rails along the rows, M5 straps of 0.12 um running north and south, and M6 straps of 0.288 um running east and west, both at a pitch of 5.4 um. In the top this grid covers the strips and channels, and M6 to M7 vias join it to the straps. A partition has no M7. Its M6 straps are its supply pins, and the top drops M6 to M7 vias wherever one of its straps crosses a partition's M6 strap of the same net, so each partition is fed at every crossing along its own straps. The sensor's M5 pins are reached through M6 straps laid over it at the same 5.4 um pitch, and the register file's M4 pins through vias from the top's M5 straps.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check counts the block at TT (0.7 V) in function mode, with the activity of every pin of the final netlists under the bench's sustained workload (``+test=workload``) and the extracted parasitics. The top's own cells and macros take the activity of the loaded phase, from 17,039 ns to 35,756 ns. Each partition copy counts with its own sign-off run's figure, whose activity is that of one named copy (``u_slice0`` or ``u_confirm``) over the whole run of 36,382.8 ns. The split below is made by ``scripts/power_split.py`` from the three runs' power reports.

==================================  ==========
Part                                Power (mW)
==================================  ==========
top, own standard cells             14.39
top, register file                  4.67
top, sensor                         0.42
``u_slice0`` to ``u_slice3``, each  61.40
``u_confirm``                       48.21
block                               313.29
==================================  ==========

==========================  =====  =========  ==========
Class                       Count  Each (mW)  Total (mW)
==========================  =====  =========  ==========
standard cells, all levels                    38.78
``fakeram_256x64``          48     4.70       225.40
``fakeram_256x128``         8      5.50       44.02
``fakeregfile_64x64``       1      4.67       4.67
``thermal_sensor``          1      0.42       0.42
==========================  =====  =========  ==========

The table and the figures below are those of release 1.0 (runs ``signoff-top-11``, ``signoff-slice-10`` and ``signoff-confirm-10`` in ``make-signoff-4``), where the block drew 313.29 mW. Release 1.1 draws 313.21 mW (``signoff-top-13``), and its confirm 48.09 mW (``signoff-confirm-12``). Each SRAM counts the power that its typical-only fakeram Liberty gives at the workload's activity (3.50 mW for each ``fakeram_256x64``, 3.50 mW for each ``fakeram_256x128`` and 4.17 mW for the register file), and the sign-off settings add 1.2 mW, 2.0 mW and 0.5 mW to each. The sensor counts only its 0.42 mW from the settings, because its Liberty carries no power. The SRAMs' share, 274.1 mW, rests on the typical-only fakeram views and is an estimate, and so is the total. The activity comes from a simulation without cell delays, so glitches are left out.

Static drop
~~~~~~~~~~~

Each level's sign-off solves the static drop of its own grid at the power above, with ideal supplies at its pins. A partition is fed at its M6 pins and the top at its M7 straps, and the top's solve draws each partition's power at its instance.

===============  ======================  ==============  ==============  =====
Level            Run                     VDD             VSS             Limit
===============  ======================  ==============  ==============  =====
``sav_slice``    ``signoff-slice-11``    0.56%, 3.92 mV  0.97%, 6.81 mV  1.0%
``sav_confirm``  ``signoff-confirm-12``  0.62%, 4.32 mV  0.69%, 4.81 mV  1.0%
``sav_top``      ``signoff-top-13``      1.04%, 7.25 mV  1.02%, 7.16 mV  1.5%
===============  ======================  ==============  ==============  =====

The top's worst drop lies at the register file's supply pins, at the north end of the west strip. A cell inside a partition sees its partition's drop on top of the top's drop at that partition's M6 pins, and the two limits add to 2.5% per net. The chip's own drop to the M7 straps adds to these figures. The drop at the sensor's supply pins is given in section Thermal sensor.

Checking the views
------------------

``make handoff-views`` ends with ``scripts/views_check.sh``, which reads each view back in a fresh OpenROAD or OpenSTA session, as you would, and ``make views-check`` runs it again on views already built. The check fails when a view can't be read or disagrees with the netlist or with the project's constraints. A part that cannot run, from a missing file to a session that stops, fails as well.

============  =====================================  ==============================================================
Part          Session                                Fails when
============  =====================================  ==============================================================
abstract      OpenROAD, the kit's technology LEF     the LEF can't be read, its outline differs from the GDS's, a
              and the abstract                       port of the netlist has no pin or a pin of another direction,
                                                     a signal pin lies off the outline or off a routing layer, VDD
                                                     or VSS has a shape off M7, a layer from M1 to M7 is not
                                                     obstructed over the whole outline, or M8 or M9 is obstructed
models        OpenSTA, each corner's model alone     a model can't be read, its pins differ from the netlist's
                                                     ports, it lacks setup, hold, clock-to-output or tree arcs, its
                                                     tree arcs differ from the flat arrivals, or a wrapper that
                                                     instantiates it has no timed path
constraints   OpenSTA, the netlists with their SPEF  a driven net has no parasitics, or the hand-off constraints
              flat, both modes at SS, TT and FF      give a warning that the project's don't (a name that matches
                                                     nothing among them), leave an endpoint unconstrained, or move
                                                     either worst slack or the setup or hold slack of any port by
                                                     more than 0.5 ps from the same session under the project's
                                                     constraints
============  =====================================  ==============================================================

The tolerance of 0.5 ps allows for rounding alone. The hand-off constraints give the reference arrivals to 0.01 ps, and both sessions time the same netlist, parasitics, libraries and derates. A reference taken on the wrong side moves its ports by the register's early-late spread, 21.8 ps at the least (``ring_clk`` at FF in run ``views-1``), and a missing one leaves them unconstrained. The comparison is made port by port, because a spoiled budget need not move the block's worst slack. Since the sensor's Liberty gives ``over_temp`` no arc, the timer's setup check lists the loads of that pin as unconstrained endpoints under both files, although their bounds are timed. The comparison lets them through, as the top's stages do.

In run ``views-3`` all three parts passed. The hand-off constraints gave the project's worst slacks within 0.01 ps, and no port moved by more than 0.01 ps. The slacks are those of the block as signed off in release 1.0. Slacks of paths through the SRAMs rest on their typical-only Liberty and are estimates.

=====  ======  ================  ===============
Mode   Corner  Worst setup (ps)  Worst hold (ps)
=====  ======  ================  ===============
func   SS      +4.93             +16.06
func   TT      +85.55            +9.83
func   FF      +118.79           +1.76
shift  SS      +167.16           +16.06
shift  TT      +333.16           +9.83
shift  FF      +425.46           +1.76
=====  ======  ================  ===============

``make views-bad`` runs the check on the unchanged views at SS in function mode and then on three spoiled inputs, kept in ``tests/cases/views_bad``, each of which must fail. Each did in runs ``views-1``, ``views-2`` and ``views-3``, with these figures in ``views-1``:

===================  ========================================  =================================================
Case                 Spoiled input                             Failure
===================  ========================================  =================================================
``drop_reference``   the address ports' maximum input delay    the setup of all 156 address ports unconstrained,
                     left out of the hand-off constraints      with the worst slack unchanged
``early_reference``  the verdict ports' maximum output delay   ``verdict_code[1]`` at -1.02 ps against +66.76 ps,
                     taken from the early arrival              and the worst setup 3.74 ps lower
``truncated_lef``    the abstract cut at half its lines        OpenROAD discards the LEF (ODB-0292)
===================  ========================================  =================================================

The second case also shows what the late reference is worth to the outputs. A timer that took the early arrival for an output's maximum would find ``verdict_code[1]`` 1.02 ps short at SS. With figures in place of a reference, all timers read the same budget.

Run ``views-3`` ran ``make views`` in the clean clone of ``make-signoff-4`` after its sign-off, in 674 s for the top's abstract and models, the build, the check (208 s) and the bad cases. Run ``views-2`` did the same on ``make-signoff-3`` in 796 s. Run ``views-1`` ran ``scripts/views_build.sh`` and then ``make views-check`` and ``make views-bad`` on the eighth pass's layout, at 2 threads on a shared machine. The build took 333 s, the check 236 s and the bad cases 125 s. ``make handoff-views`` itself was not run, because its prerequisites would have written the top's abstract and models again in the build, where they predate that layout. The build script read an abstract and models that the flow's abstract and model scripts wrote for the same layout instead. The check compares the GDS with the partitions' own GDS and counts its black boxes, but leaves layout checks to the sign-off. It compares the models' clock tree arcs with the flat arrivals, but not their other arcs with flat timing.
