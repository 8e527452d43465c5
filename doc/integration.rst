Integration notes
=================

The validator is handed to chip integration as one hard block, ``sav_top``, with its four slices and its confirm partition already placed inside it. You place it in each of the 32 pipelines between the parser on its west side and the forwarding block on its east side. The figures that these notes leave open are filled from the sign-off runs and recorded in the run table.

Views
-----

``make handoff-views`` writes the views of the block into ``build/views/`` from the final layout of each level, and then reads each of them back (section Checking the views). Run ``views-1`` wrote them from the eighth pass's layout (run ``route-key-top``), the same databases that the sign-off runs ``signoff-top-8``, ``signoff-slice-8`` and ``signoff-confirm-8`` read.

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

The reference registers and their arrivals are the same in both modes (run ``views-1``).

======  ============  ============================================================  =========  ==========
Corner  Clock         Reference register                                            Late (ps)  Early (ps)
======  ============  ============================================================  =========  ==========
SS      ``clk``       ``u_slice3/key_s4[35]$_DFF_P_``                               581.91     514.13
SS      ``ring_clk``  ``u_ring.u_sensor_registers.last_code[11]$_SDFFE_PN0P_``      305.58     271.52
TT      ``clk``       ``u_slice2/g_class[1].u_class.mask[31]$_DFF_P_``              435.09     382.36
TT      ``ring_clk``  ``u_ring.u_sensor_registers.last_code[11]$_SDFFE_PN0P_``      233.10     206.62
FF      ``clk``       ``u_slice0/g_class[0].u_class.mask[25]$_DFF_P_``              349.17     307.84
FF      ``ring_clk``  ``u_ring.u_sensor_registers.last_code[11]$_SDFFE_PN0P_``      192.87     171.03
======  ============  ============================================================  =========  ==========

Outline and pins
----------------

The outline is 466.128 x 205.200 um (2.27:1), fixed at RTL freeze. The block routes up to M7, so the layers above M7 are free for the chip over it.

===========  =====================================================================
Edge         Pins
===========  =====================================================================
west         ``pkt_*``, south of the register file at the north end (y below 175)
east         ``verdict_*``
north        ``ring_*`` above the west strip (x 0 to 20), ``alarm`` at the
             vertical channel (x 176.8 to 188.8)
south        ``clk`` alone on M7 at x 233, ``rst_n``, ``scan_en``, ``scan_in``
             and ``scan_out`` at the vertical channel (x 176.8 to 188.8)
===========  =====================================================================

Every other pin is on M4 or M5.

Every input assumes a ``BUFx4_ASAP7_75t_R`` driver and every output a 10 fF load.

=================  ==========  ==================================================
Ports              Mode        Budget outside the block
=================  ==========  ==================================================
``pkt_*``          func        input delay 320 ps of 800 ps
``verdict_*``      func        output delay 360 ps of 800 ps
``ring_*``         func        input and output delay 2.0 ns of 4.0 ns
``alarm``          func        asynchronous, no timing
all                shift       input and output delay 3.0 ns of 10 ns
=================  ==========  ==================================================

Clocks and resets
-----------------

Drive ``clk`` at 1.25 GHz and ``ring_clk`` at 250 MHz, asynchronous to each other, and both at 100 MHz in shift mode. The block is built for every flop and SRAM inside it to see ``clk`` 490 ps to 590 ps after the pin, with at most 100 ps of skew, and section Clock insertion gives the measured figures. Balance the parser's launching registers and the forwarding block's capturing registers to the block's mean arrival, 548.0 ps at SS, 408.7 ps at TT and 328.5 ps at FF (run ``views-1``). The Liberty models carry the measured insertion delay.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active low. Hold each low for the minimum given in Interface, section Resets, with both clocks running at their functional periods. After a scan test, apply both resets.

Clock insertion
---------------

The table gives the insertion delay of each clock at the clock pins of every flop and SRAM of the block, flat across the levels, from the block's pin to each sink and midway between the early and the late arrival. The sensor's clock pin is left out. The SRAMs have only a typical Liberty view, which serves every corner, so their arrivals are estimates. The table was measured in run ``views-1`` and written by ``scripts/views_clock.py``.

============  =====  ======  ======  ============  =========  ============  =========
Clock         Mode   Corner  Sinks   Minimum (ps)  Mean (ps)  Maximum (ps)  Skew (ps)
============  =====  ======  ======  ============  =========  ============  =========
``clk``       func   SS      15,768  499.9         548.0      604.0         104.1
``clk``       func   TT      15,768  379.4         408.7      466.1         86.7
``clk``       func   FF      15,768  308.0         328.5      387.0         79.1
``clk``       shift  SS      15,768  499.9         548.0      604.0         104.1
``clk``       shift  TT      15,768  379.4         408.7      466.1         86.7
``clk``       shift  FF      15,768  308.0         328.5      387.0         79.1
``ring_clk``  func   SS      208     190.2         290.3      326.8         136.6
``ring_clk``  func   TT      208     131.8         225.3      259.3         127.4
``ring_clk``  func   FF      208     101.2         189.5      221.6         120.4
``ring_clk``  shift  SS      208     190.2         290.3      326.8         136.6
``ring_clk``  shift  TT      208     131.8         225.3      259.3         127.4
``ring_clk``  shift  FF      208     101.2         189.5      221.6         120.4
============  =====  ======  ======  ============  =========  ============  =========

At SS, ``clk`` reaches the sinks at 499.9 to 604.0 ps with 104.1 ps of skew (run ``views-1``), against the build target of 490 to 590 ps and 100 ps. The 556 arrivals after 590 ps are all interface enable flops of the top. These are the figures of the flat clock check on the same layout (run ``flat-key``), within 0.1 ps. Shift mode gives the same arrivals. The earliest ``ring_clk`` sink is the two-clock buffer's write clock (190.2 ps at SS), and the 207 ring flops see 242.3 to 326.8 ps.

Each corner's Liberty model carries the earliest and latest arrival of each clock in function mode as its minimum and maximum clock tree arcs, for the rising and the falling edge.

On-chip variation
-----------------

The block is timed with derates of 5% early and late on cell and net delays, and of 10% on the cells that have only a typical view (the SRAMs, the two-clock buffer and the sensor). The hand-off constraints carry these derates, so a session that times the netlist needs nothing more.

The Liberty models are not derated. ``write_timing_model`` leaves the derates out, and no factor scales them in afterwards, because an input's setup and hold arcs fold the block's data path and clock path into one figure that a single factor cannot derate. When you time with the models, derate the block's instance as the rest of the chip (0.95 early and 1.05 late on cell delays), which covers its clock tree and clock-to-output arcs. The inputs' setup and hold arcs stay nominal. The block's own variation costs the data inputs up to the slack below (run ``views-1``, function mode), which you keep as margin on those ports or close on the netlist.

======  ===========  ==========  =========
Corner  Inputs       Setup (ps)  Hold (ps)
======  ===========  ==========  =========
SS      ``pkt_*``    46.1        42.9
SS      ``ring_*``   56.0        34.1
SS      ``scan_in``  43.1        43.2
TT      ``pkt_*``    33.3        31.7
TT      ``ring_*``   40.0        24.7
TT      ``scan_in``  33.0        33.9
FF      ``pkt_*``    26.2        25.5
FF      ``ring_*``   31.0        19.8
FF      ``scan_in``  27.4        27.7
======  ===========  ==========  =========

The resets lose 3.1 ps of setup at the most (``rst_n`` at SS), since their bounds ignore the clock's latency. Where a path runs through an SRAM, its figure rests on the SRAM's typical-only Liberty and is an estimate.

Scan
----

The block has 16 chains. Chains 0 to 9 run through the partitions (two for each slice, then two for the confirm), chains 10 to 14 through the top's core logic, and chain 15 through its ring logic. Chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``. Each chain stays inside one clock domain and one level. The length of each chain is recorded in the run table after stitching.

Thermal sensor
--------------

The block contains the thermal and droop sensor as a black box of 14 x 10 um at the crossing of the four slices, with a 3 um keep-out. Its views are generated by ``scripts/sensor_views.py`` from the sensor's figures, with the same timing at the SS, TT and FF corners and no power in its Liberty. Its 0.6 mA is counted as 0.42 mW at the typical corner (0.7 V) in the sign-off power settings. Its ``over_temp`` level leaves the block on ``alarm`` without a register and is valid in reset too. The block's GDS holds the sensor as the empty cell ``thermal_sensor``. Its layout comes from the sensor's owner, and you merge it in place of that cell (section Views).

The figures below come from run ``sensor-1``, which ran the three sensor checks and their bad cases on the eighth pass's layout (run ``route-key-top``), the layout that the top's sign-off ``signoff-top-8`` read. The timing read the sign-off outputs of ``signoff-slice-8``, ``signoff-confirm-8`` and ``signoff-top-8``. The keep-out and the drop read the top's final database of that layout and the slice and confirm layouts of those sign-off runs. ``make sensor-checks`` runs the three checks, each followed by its bad case. ``make signoff`` does not run them.

Interface timing
~~~~~~~~~~~~~~~~

The rising edge of ``ring_clk`` at the sensor's ``clk`` pin captures its inputs ``enable`` and ``select[1:0]`` and launches its outputs ``code[11:0]`` and ``code_valid``. The sensor's Liberty views already carry the figures of the specification (section Memories and sensor) at all three corners, which are 150 ps of setup and 60 ps of hold at the inputs, and outputs valid 350 ps after the edge and never before it. The block's constraints derate the sensor's delays by 10%, so the timer takes the outputs as valid 385 ps after the edge on the late side.

``make sensor-timing`` (``scripts/sensor_timing.sh``) loads the block flat from the three sign-off folders, as the flat timing does, and times the worst setup and hold path at each of the 16 pins in both modes at SS and FF. It fails when a figure of a view differs from the specification, when a pin has no path, when a path runs on a clock other than ``ring_clk``, when a slack is negative, or when a view, a session or its results cannot be read.

===============  ================  ========  ========  ========  ========
Group            Worst pin         func SS   func FF   shift SS  shift FF
===============  ================  ========  ========  ========  ========
setup, inputs    ``select[0]``     +3,384.3  +3,517.9  +9,384.3  +9,517.9
setup, outputs   ``code_valid``    +3,035.0  +3,332.1  +9,035.0  +9,332.1
hold, inputs     ``select[1]``     +218.9    +125.6    +218.9    +125.6
hold, outputs    ``code[2]``       +103.4    +31.0     +103.4    +31.0
===============  ================  ========  ========  ========  ========

The table gives the worst slack of each group in ps (run ``sensor-1``) and the pin where it lies at every corner. Every path starts or ends at the ring side's sensor registers (``u_ring.u_sensor_registers``) and runs on ``ring_clk`` at both ends. The smallest margin is the hold of ``code[2]`` at FF.

``over_temp`` is an asynchronous level without an arc in the sensor's Liberty. The constraints bound its wires to ``alarm`` and to its synchronizer to 1,000 ps, but the timer drops both bounds because the pin is no start point (warning 1554 in every session), so those wires are not timed.

Keep-out
~~~~~~~~

The specification keeps every cell, tap and end cap 3 um from the sensor's outline (sections Memories and sensor and Floorplan). ``make sensor-keepout`` (``scripts/sensor_keepout.sh``) measures every standard cell of the top's final database and of the slice and confirm layouts, each placed and mirrored as its copies stand in the top. Logic cells, taps, row-end taps and fill cells all count. The kit has no end cap cell, and the flow's row-end taps take its place. Fill cells count as well, because the keep-out asks for room free of cells and names no exception. A cell's clearance is the larger of its two gaps to the outline, as a rectangular keep-out counts it, and the check fails under 3 um. It also fails when the sensor or a partition layout cannot be found or read.

============  =====  ======================================  ==============  =====
Kind          Level  Nearest cell                            Clearance (um)  Side
============  =====  ======================================  ==============  =====
row-end tap   top    ``PHY_EDGE_ROW_361_east_1_Left_698``    3.010           east
logic         top    ``place3065``                           3.084           south
fill          top    ``FILLER_348_3376``                     3.084           south
tap           top    ``TAP_TAPCELL_ROW_361_west_5794``       4.104           west
============  =====  ======================================  ==============  =====

No cell lies within the keep-out (run ``sensor-1``). The slices' nearest cells are their own row-end taps, 3.042 um from the outline in ``u_slice1`` and ``u_slice3`` and 3.058 um in ``u_slice0`` and ``u_slice2``. The confirm has no cell within 20 um.

Supply drop at the sensor pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sensor-ir-workload`` (``scripts/sensor_ir.sh``) solves the static drop on VDD and VSS from the M7 straps and reads it at the sensor's M5 pins, as a share of the typical supply of 0.7 V, against 1%. The sensor draws its own 0.6 mA at its pins and the register file 0.5 mW. The top's cells take the activity of the bench's sustained workload (``+test=workload``) that the top's sign-off run counted on the final netlist for its power check, over the same window, the loaded phase from 17,039 ns to 35,756 ns. That activity gives every pin a toggle rate and a duty, which OpenROAD takes with ``set_power_activity``, so no VCD or SAIF file is needed. The parasitics are the sign-off's typical extraction. The check fails when the activity does not come from the workload or was counted over another window, when it covers less than 95% of the pins, when more than 1% of its entries name no pin, when the parasitics miss a driver, or when a file cannot be read. With ``--signoff none`` the script gives the earlier estimate with the kit's default activity.

====================================  ================  ================  ==============
Activity of the top's cells           VDD pin           VSS pin           Worst cell pin
====================================  ================  ================  ==============
workload                              1.13 mV, 0.162%   0.79 mV, 0.113%   1.03%
workload, sensor current left out     0.07 mV, 0.009%   0.04 mV, 0.006%   1.03%
kit default, placement parasitics     1.20 mV, 0.171%   0.83 mV, 0.119%   3.59%
====================================  ================  ================  ==============

All three rows come from run ``sensor-1``. The last column gives the worst drop at any cell pin of the top, on either net. At the workload the top's own cells draw 13.5 mW, against 58.2 mW with the default activity, and the drop at the sensor pins comes almost wholly from the sensor's own current. The figures are estimates, because the sensor's and the register file's currents are the specification's figures and not characterized ones, and because the workload's activity comes from a simulation without cell delays, which leaves glitches out. The partitions' current is left out, since it reaches their M6 pins straight from the straps and shares no resistance with the sensor's path.

Power
-----

VDD and VSS are the top's M7 straps, which run vertically over the whole block. Connect the chip's grid to them from above. The block's static IR drop stays within 2.5% per rail from those straps (1.0% inside each partition and 1.5% in the top), and within 1% at the sensor's supply pins. The chip's own drop to the straps adds to these figures. The SRAMs count 1.2 mW (256x64, 48 of them, twelve in each slice), 2.0 mW (256x128, eight) and 0.5 mW (64x64, one) each. The block's total power at the workload's activity is recorded in the run table.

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

The tolerance of 0.5 ps allows for rounding alone. The hand-off constraints give the reference arrivals to 0.01 ps, and both sessions time the same netlist, parasitics, libraries and derates. A reference taken on the wrong side moves its ports by the register's early-late spread, 21.8 ps at the least (``ring_clk`` at FF in run ``views-1``), and a missing one leaves them unconstrained. The comparison is made port by port, because a spoiled budget need not move the block's worst slack. The loads of the sensor's ``over_temp`` stay unconstrained under both files, since the sensor's Liberty gives that pin no arc, and are let through, as in the top's stages.

In run ``views-1`` all three parts passed. The hand-off constraints gave exactly the project's worst slacks, and no port moved by more than 0.01 ps. Slacks of paths through the SRAMs rest on their typical-only Liberty and are estimates.

=====  ======  ================  ===============
Mode   Corner  Worst setup (ps)  Worst hold (ps)
=====  ======  ================  ===============
func   SS      +2.72             +16.66
func   TT      +107.87           +9.82
func   FF      +155.62           +1.75
shift  SS      +130.77           +16.66
shift  TT      +301.27           +9.82
shift  FF      +398.80           +1.75
=====  ======  ================  ===============

``make views-bad`` runs the check on the unchanged views at SS in function mode and then on three spoiled inputs, kept in ``tests/cases/views_bad``, each of which must fail. In run ``views-1`` each did:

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

Run ``views-1`` ran ``scripts/views_build.sh`` and then ``make views-check`` and ``make views-bad`` on the eighth pass's layout, at 2 threads on a shared machine. The build took 333 s, the check 236 s and the bad cases 125 s. ``make handoff-views`` itself was not run, because its prerequisites would have written the top's abstract and models again in the build, where they predate that layout. The build script read an abstract and models that the flow's abstract and model scripts wrote for the same layout instead. The check compares the GDS with the partitions' own GDS and counts its black boxes, but leaves layout checks to the sign-off. It compares the models' clock tree arcs with the flat arrivals, but not their other arcs with flat timing.
