Integration notes
=================

Strawberry-TMU is delivered as one flat hard macro, ``tmu``, which the texture processor places 256
times, four in each of its 64 shader clusters. Each instance faces the texture front end with its
west edge and the cache controller with its north edge, takes APB and the scan ports on its south
edge, and takes its clock from the texture processor's clock spine at its southeast corner. The ports
and what is seen at them are specified in ``doc/interface.rst``.

The figures come from the release layout, which the flow built from the files of commit 319876c.
Each table names its source. Sign-off figures come from the whole sign-off of that layout
(``make signoff``, run with ``--record``). It gave SIGNOFF PASS with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, faults and record), and its figures are the ones
recorded in ``runs/signoff.csv``. The clock, stage, scan and cell figures come from the project's own
checks that ``make signoff`` runs after it, and the view figures from ``make views`` on the same
layout.

``make release`` then ran the whole sign-off of the same layout again at the release bars. It gave
SIGNOFF PASS with 29 checks passed and five not applicable. The 29 include ``record``, which found
every figure as recorded. The project's own checks and ``make views`` passed in the same run, and the
sign-off and check figures below are the same in both runs. Release 1.1 changes metal only, and the
section "Release 1.1" below gives what differs. Release 2.0, the 1.2 GHz grade, is a layout of its own
with release 1.1's outline and pins, and the section "Release 2.0" gives what stays the same for the
integrator and what differs, with figures from the grade's own runs.


Outline and layers
------------------

The outline was frozen with the RTL, and ``doc/specification.rst`` derives it (RTL freeze and
size).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - outline
     - width
     - height
     - area
     - aspect
   * - die
     - 155.736 um
     - 108.540 um
     - 16,903.6 um2
     - 1.435
   * - core
     - 151.416 um
     - 104.220 um
     - 15,780.6 um2
     - 1.453

The core sits 2.16 um inside the die on every side. The eight SRAMs stand in a row along the east
part of the north edge, from x = 37.66 to 131.98 um. Signals route on M2 to M7, and M8 and M9 carry
the power mesh. The abstract closes M1 to M7 over the whole die except a notch around each pin, so
nothing of the texture processor routes across the block below M8. The M8 straps are obstructions and
the M9 straps are the supply pins.

The block is placed in R0 only. The pin sides, the clock corner and the supply straps below hold for
R0, and the section Orientation explains why no mirrored copy is offered.


Pins
----

Every signal pin is a 24 by 84 nm rectangle at the die's edge, at a pitch of 96 nm or more. The pins
on the west edge are on M4 and those on the north and south edges on M5. The table gives the x or y
range of the pin centres, measured from the die's southwest corner in the routed DEF of the release
layout.

.. list-table:: Signal pins of the routed DEF
   :header-rows: 1
   :widths: 12 8 46 10 24

   * - edge
     - layer
     - pins
     - count
     - centres (um)
   * - west
     - M4
     - ``req_*``
     - 104
     - y 4.06 to 34.87
   * - west
     - M4
     - ``res_*``
     - 66
     - y 56.28 to 79.51
   * - north
     - M5
     - ``fill_*`` and ``gnt_*``, over the SRAM row
     - 205
     - x 37.74 to 125.00
   * - north
     - M5
     - ``tap_*``, east of the SRAM row
     - 122
     - x 133.07 to 144.68
   * - south
     - M5
     - ``apb_*``, ``presetn``, ``pclk``, ``scan_out[16]``
     - 80
     - x 4.04 to 51.76
   * - south
     - M5
     - ``scan_in[16]``, ``rst_n``, ``scan_en``, ``scan_out[15:0]``
     - 19
     - x 51.85 to 53.58
   * - south
     - M5
     - ``scan_in[15:0]``
     - 16
     - x 141.32 to 143.72
   * - southeast corner
     - M5
     - ``clk``, on the south edge
     - 1
     - x 149.77

``VDD`` and ``VSS`` are seven M9 straps each, 1.6 um wide and running north to south from y = 2.15 to
106.39 um. Their centres are at x = 8.76 um plus multiples of 21.6 um for ``VDD`` and 6.16 um plus
multiples of 21.6 um for ``VSS``, up to 138.36 and 135.76 um.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clock
     - requirement
   * - ``clk``
     - 1.0 GHz at the southeast corner. The insertion delay inside the block is at most 350 ps,
       matching the sibling texture units, and the skew at most 80 ps.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, any phase. APB transfers to the descriptors need ``clk``
       running.
   * - scan shift
     - both clocks at 10 ns

The tree of ``clk`` reaches 7,486 registers, the 33 spare flops among them, and the eight SRAM clock
pins through 555 buffers and inverters and 92 clock gates. The tree of ``pclk`` reaches 57 registers
through 4 buffers and inverters. The same trees serve the scan shift mode. The insertion delay, skew
and trunk below come from ``make check-clock`` on the release layout, with parasitics extracted from
the routed wires, and the mean arrivals from its whole sign-off.

.. list-table:: Clock latency, release layout
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay, limit 350 ps
     - 287.7 ps
     - 211.5 ps
     - 168.3 ps
   * - ``clk`` skew, limit 80 ps
     - 60.9 ps
     - 41.2 ps
     - 30.1 ps
   * - ``clk`` trunk, pin to first branch
     - 86.6 ps
     - 65.9 ps
     - 54.0 ps
   * - ``clk`` mean arrival at the registers (sign-off)
     - 258.2 ps
     - 191.3 ps
     - 152.9 ps
   * - ``pclk`` insertion delay
     - 68.0 ps
     - 50.2 ps
     - 40.2 ps
   * - ``pclk`` skew
     - 1.6 ps
     - 1.4 ps
     - 1.3 ps
   * - ``pclk`` mean arrival at the registers (sign-off)
     - 61.7 ps
     - 45.7 ps
     - 36.6 ps

The worst clock slew in the sign-off is 31.2 ps at the typical corner, against a limit of 60 ps. The
timing models give the ``clk`` latency as 266.4 ps at SS and 156.5 ps at FF.


Port budgets
------------

The port budgets are the specification's limits. The outside delay of each port counts from the mean
clock arrival at the block's registers, which the table above gives. Every input is driven by a
BUFx2_ASAP7_75t_L and every output drives 5 fF. The minimum outside delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - ports
     - clock
     - mode
     - outside delay, input and output
   * - ``req_*``, ``res_*``
     - ``clk``
     - function
     - 450 ps
   * - ``tap_*``, ``gnt_*``
     - ``clk``
     - function
     - 400 ps
   * - ``fill_*``
     - ``clk``
     - function
     - 500 ps
   * - ``apb_*``
     - ``pclk``
     - function
     - 4 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - both
     - half a period, 500 ps in function and 5 ns in shift
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - both
     - 5 ns
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - shift
     - 400 ps against each clock. In function it is held low.
   * - ``rst_n``, ``presetn``
     - none
     - both
     - none. Inside, the path to the synchronizer is bounded to 1 ns and 10 ns.

Sign-off holds the registers on port paths within 50 ps of the mean arrival in function mode. On the
release layout the 592 port registers of ``clk`` lie within 10.0 ps of it at the slow corner.

The flow's timer and sign-off take the mean arrival from different reference registers, so the hold
slack of a port path can differ by a few ps between them (5.4 ps on one layout in
``runs/hold-repair.rst``). Sign-off's figure is the one that counts.


Timing
------

Sign-off times both modes at the slow, typical and fast corners with parasitics it extracts itself,
5% OCV, 30 ps of setup and 10 ps of hold uncertainty. The SRAM has a typical timing view only, so
sign-off derates it by 10% instead of 5%, and every path through it is an estimate.

.. list-table:: Worst slack in ps, whole sign-off of the release layout
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup, SS
     - setup, TT
     - setup, FF
     - hold, SS
     - hold, TT
     - hold, FF
   * - function
     - 41.7
     - 232.7
     - 290.1
     - 29.4
     - 13.6
     - 8.0
   * - shift
     - 10.0
     - 176.8
     - 269.0
     - 29.4
     - 13.6
     - 8.0

The worst setup path in function mode at SS runs from the reciprocal's output register ``out_recip``
to ``stage1_sc_high`` in the projection. In shift mode it runs from ``scan_en`` to the scan enable of
an APB holding register. The worst hold path in both modes runs from ``apb_pwdata[8]`` to the APB
slave's holding register at the typical and fast corners. At the slow corner it is a scan path
between two flops of one result FIFO entry.


Slack per stage
---------------

The table gives the worst slack of each stage of both pipelines, from ``make check-stages``
(``scripts/stage_slack.tcl``) on the routed database of the release layout in function mode. It times
the database in the layout tool with the flow's own extraction of the routed wires, which gives about 10
ps less slack than sign-off on the worst setup path (31.7 ps here, 41.7 ps in sign-off). A stage is the
group of registers that a unit's own logic ends on, and the outputs row holds the paths to the
pipeline's output ports. Slacks are in ps.

.. list-table:: Worst slack per stage, release layout
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 101.8
     - 40.7
     - 14.1
   * - address
     - ``tmu_face_select``
     - 256
     - 165.0
     - 30.5
     - 9.5
   * - address
     - ``tmu_recip``
     - 1,655
     - 41.9
     - 34.4
     - 11.7
   * - address
     - ``tmu_project``
     - 765
     - 31.7
     - 34.4
     - 11.1
   * - address
     - ``tmu_quad_lod``
     - 3,570
     - 39.8
     - 33.2
     - 10.0
   * - address
     - ``tmu_tap_gen``
     - 1,093
     - 99.5
     - 37.5
     - 12.6
   * - address
     - outputs
     - 122
     - 146.3
     - 124.1
     - 57.2
   * - filter
     - ``tmu_store_arb``
     - 456
     - 68.0
     - 32.7
     - 10.4
   * - filter
     - ``tmu_texel_store``
     - 1,481
     - 285.0
     - 33.4
     - 10.7
   * - filter
     - ``tmu_filter``
     - 2,943
     - 40.8
     - 31.0
     - 9.2
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 113.6
     - 30.1
     - 9.1
   * - filter
     - outputs
     - 67
     - 261.8
     - 56.4
     - 24.9

Every stage meets setup and hold. The tightest are the projection, the quad LOD, the filter and the
reciprocal, the arithmetic stages that the specification names as risks. The pipelines' own modules
hold no registers outside their units.


Latency in cycles
-----------------

``doc/interface.rst`` (Latency and throughput) defines both latencies and gives the exact cycle of
every output. The bench checks that cycle on every sample that meets no stall and fails on any
difference. It prints the worst latency of a whole quad sent back to back and of a grant whose reads
no fill delays. Sign-off's gate-level runs play all twelve bench runs on the synthesized and on the
final netlist, with no cell delays, from three random power-up states and from all ones. Every run
passed, and the four runs of the workload on the final netlist printed the figures below.

.. list-table:: Netlist bench runs, whole sign-off of the release layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - final netlist
     - printed as
   * - request to tap, whole quad back to back
     - 26 cycles
     - 24 cycles
     - ``FIGURE req_to_tap_cycles 24``
   * - grant to result, with the sample's own replays
     - 13 cycles
     - 12 cycles
     - ``FIGURE gnt_to_res_cycles 12``
   * - throughput on the sustained workload
     - 99.9%
     - 100.00%
     - ``FIGURE throughput_pct 100.00``

The runs checked the exact latency on these samples. The counts are the same from every start.

.. list-table:: Samples whose latency was checked, final netlist
   :header-rows: 1
   :widths: 50 25 25

   * - run
     - tap requests
     - results
   * - ``test=workload,case=workload``
     - 2,000
     - 2,001
   * - ``test=seams,case=seams``
     - 1,076
     - 1,077
   * - ``test=sizes,case=sizes``
     - 300
     - 355
   * - ``test=special,case=special``
     - 1,116
     - 1,139
   * - ``test=malformed,case=malformed``
     - 135
     - 136
   * - ``test=backpressure,case=seams,seed=2``
     - 15
     - 67
   * - ``test=apb,case=midstream``
     - 1,928
     - 1,929
   * - ``test=reset_core,case=seams,seed=3``
     - 0
     - 12
   * - ``test=reset_apb,case=seams,seed=4``
     - 0
     - 22
   * - ``test=store_order,case=filter,seed=5``
     - 0
     - 56
   * - ``test=random,case=workload,seed=7``
     - 0
     - 7
   * - ``test=store_cases,seed=6``
     - 0
     - 138

The store runs send grants and fills only, so they have no tap requests to check. The runs with
random stalls or resets in mid-traffic check only the few samples that meet none.


Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low at the pins. Each goes through a
synchronizer inside, so the top needs no timing for them beyond glitch-free nets. A pulse of any width
resets its domain. Either reset can be asserted alone, and either during the other.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what it resets
     - what it keeps
   * - ``rst_n``
     - Both pipelines, the skids and FIFOs, all valid and ready flops, the quad framing and the
       result credits. Requests, grants and fills accepted up to the third ``clk`` edge after
       ``rst_n`` falls are dropped.
     - The texel store, the descriptor table and the APB side. An APB transfer in progress completes
       as usual, provided ``clk`` runs.
   * - ``presetn``
     - The APB slave and the descriptor table, whose entries all read 0 afterwards.
     - The core pipelines, the texel store and every ``clk`` port. Quads that read the table after it
       was cleared use the all-zero entry.

``rst_n`` must be asserted together with the cache controller's reset. The front end must discard its
outstanding requests whenever ``rst_n`` is asserted, including those accepted at the three ``clk``
edges after it falls. No port accepts a transfer while the logic behind it is in reset.
``doc/interface.rst`` (Resets) gives the edge at which each port stops and starts accepting.


What the neighbours must keep
-----------------------------

The unit relies on the rules listed in ``doc/interface.rst`` (Rules for the neighbours). In short,
the front end sends each quad whole, in order and with one descriptor index, and takes results in
request order without waiting for ``req_ready``. The controller grants in tap-request order and
returns the tap request's fractions and missing bits with each grant. It offers a grant only after
the fills of its lines were accepted, and offers a fill that replaces a line only after every grant
reading the old line was accepted in an earlier cycle. It is reset with ``rst_n``. The APB master
follows the APB protocol and allows any number of wait states. ``scan_en`` is low in functional
mode, and both resets stay deasserted during scan shift and capture.


Power and IR drop
-----------------

The block has one supply domain, with no power switch and no level shifter. Sign-off takes the
activity of the workload run on the final netlist and computes power at the typical corner, 0.7 V.
The SRAMs' power comes from their typical-only model and the specification's 2.5 mW for each
instance, so power and IR drop are estimates.

.. list-table:: Power on the workload, whole sign-off of the release layout
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - total
     - 51.13 mW, about 73 mA per rail
   * - eight SRAMs
     - 42.70 mW
   * - everything else
     - 8.43 mW
   * - leakage, SRAMs included
     - 1.07 mW

Sign-off takes the static IR drop from the M9 pins, held at ideal supplies, to every cell and SRAM.
The drop of the texture processor's grid up to our M9 pins adds to ours, so the texture processor may
spend only what our own drop leaves of the 3% per rail.

.. list-table:: Static IR drop, whole sign-off of the release layout
   :header-rows: 1
   :widths: 16 20 20 44

   * - rail
     - drop
     - left for the top
     - worst at
   * - ``VDD``
     - 1.60% (11.2 mV)
     - 1.40% (9.8 mV)
     - SRAM 5
   * - ``VSS``
     - 1.60% (11.2 mV)
     - 1.40% (9.8 mV)
     - SRAM 3


Scan
----

The block has full scan in 17 chains. Chains 0 to 15 are on ``clk`` and chain 16 on ``pclk``, each
from ``scan_in[i]`` to ``scan_out[i]``, and both clocks shift at 10 ns. ``scan_en`` selects shift and
also enables all clock gates, so all gated clocks run during shift. ``rst_n`` and ``presetn`` stay
deasserted during shift and capture, and ``scan_en`` is low in functional mode.

The chains are stitched again after the clock tree, by clock net and in the tree's order
(``runs/hold-repair.rst``). Their order, and any inversion along them, comes with the netlist, and
the flow writes each chain's flops in order into ``scan_chains.txt`` beside the routed database. The
three cleared stages of each reset synchronizer are in no chain, and neither are the spare flops.

``scan_en`` is a free input in shift mode (``constraints/shift.sdc``), so shift, capture and the
enable's own fan-out to every scan flop and clock gate are timed at 10 ns. It has a budget of 400 ps
against each clock, because it reaches registers of both. A budget against one clock makes the path
to the other clock's registers a crossing, which the crossing bounds hold to one core period. That
path is the worst of shift mode, 10.0 ps at SS (``runs/scan-enable.rst``). The pin drives one
buffer, and the flow repairs the tree behind it in shift mode.

.. list-table:: Scan chains, release layout
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - 0 to 15
     - ``clk``
     - 465 or 466 each, 7,447 in all
   * - 16
     - ``pclk``
     - 54

``make check-scan`` traced the 7,501 scan flops in the stitched netlist, found ``scan_chains.txt`` in
agreement, and shifted a pattern through every chain in the simulator, inversions included. The
floorplan check found every flop on its chain, every chain on one clock, no chain ending on a
synchronizer's first stage, and the ``clk`` chains within 1 flop of each other. It also found the 33
spare flops off the chains, each with SI and SE tied low.


Spare cells
-----------

The block is placed 256 times, so a late fix must be possible by changing metal alone. For that the
flow places 429 spare cells in 33 small clusters over the core (``flow/spare_cells.tcl``, settings
``SPARE_*`` in ``flow/config.mk``). A spare sits unused with its inputs held low and its outputs open
until an ECO wires it into the logic. The release layout holds all 429, and the flow's final report
counts them in place.

Every cluster holds the same thirteen cells. The gates are RVT, like most of the block's logic, and
the flop is the block's scan flop in LVT. The kit has no two-input mux, so a mux is built from the
AO22 and one of the inverters.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - cell
     - per cluster
     - in the block
     - typical use
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 66
     - gating a term, an inverter with its inputs joined
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 66
     - gating a term, an inverter with its inputs joined
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 66
     - polarity fix, mux select complement
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - 33
     - splitting a load, delay on a hold path
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 33
     - two-input mux with an inverter
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 33
     - inverting mux, AND-OR term
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 33
     - adding an enable or a set term
   * - ``OA21x2_ASAP7_75t_R``
     - 1
     - 33
     - adding a clear term
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 33
     - a register, already on the clock tree
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 33
     - holds every input of the cluster low
   * - all
     - 13
     - 429
     - 1.443 um2 a cluster, 47.6 um2 in all

The cluster centres lie on a grid of 8 columns by 6 rows over the core, at a pitch of 18.93 by
17.37 um. A cluster is left out where its cells, with a margin of 2 um, would reach the SRAM row, its
halo, its pin channels or the edge of the core, which leaves 15 grid points empty, all under the SRAM
row. No point of the core outside the row is more than about 27 um (Manhattan) from a cluster's
centre. ``doc/spare_cells.csv`` lists every spare with its cell, place and orientation, and
``make spare-list`` copies it from the place stage's record.

Each name starts with ``spare_`` and the column and row of the grid. A gate or flop adds its function
and its index in the cluster (``spare_3_1_nand2_0``, ``spare_3_1_sdfh_0``), the tie cell is
``spare_3_1_tie`` and the net that holds the inputs low is ``spare_3_1_low``. The tie cell drives
every input of the cluster's gates and the flop's D, SI and SE. The flop's clock pin is on ``clk``,
and the tree builder takes it as a sink like any register, so an ECO that needs a register finds one
on the balanced tree without touching the tree's wires.

The gates, tie cells and tie nets carry ``dont_touch``, so repair neither resizes, buffers nor
removes them. The flops do not, because the tree builder must reconnect their clock pins, but repair
leaves them alone since their data pins are constant. The cells are legalized once in the place stage
and then fixed. Every later stage compares them with the place stage's record and stops on a spare
that is missing, moved or swapped, and the floorplan check fails a spare flop whose SI or SE is not
held low by a tie cell.

Against the same netlist routed without them (``runs/spare-cells.rst``), the spares are 1.1% of the
cells and 0.8% of the cell area. The flow's setup slack was +27.9 ps without them and +31.7 ps with
them, and its hold slack +7.9 and +8.0 ps. The release layout gives the same flow figures as the
layout with spares there.

A metal-only ECO changes only wires and vias, and keeps every cell where it is, fill included. In
OpenROAD terms a round on a copy of the final database goes as follows.

#. Read the database and the sign-off parasitics (``read_spef -corner`` for each corner), and pick the
   spares nearest to the logic that changes.
#. Clear ``dont_touch`` on each chosen spare and on its cluster's tie net (``setDoNotTouch 0``). The
   database refuses to connect a pin to a net that carries it (ODB-0373).
#. ``global_route -start_incremental``.
#. Disconnect the spare's inputs from the tie net and connect them to the new nets, connect its
   output to the loads, and take those loads off their old nets. An unused input stays on the tie
   net only where low is neutral, as in an OR term. Otherwise it is joined to a used input, as for a
   NAND2 that serves as an inverter. A spare flop's clock pin stays where it is.
#. ``odb::dbWire_destroy`` on the wire of every net whose pins changed, the tie net included.
#. ``global_route -end_incremental``, then ``detailed_route``.
#. Extract, time and run sign-off as for any layout, with a ``[frozen]`` table that keeps the base
   layers, so that sign-off proves no cell moved.

The tie cell stays in place even when no pin is left on it, because removing it would change the
base layers. The router may move neighbouring wires, so an ECO can change more metal than the nets it
touches. One trial round put a spare buffer between an APB net and one of its loads. Routing left no
violation, the equivalence check proved the patched netlist equal to the RTL, and sign-off's frozen,
DRC and LVS checks passed with no cell added, removed, resized or moved and three nets rerouted
(``runs/spare-cells.rst``).

Release 1.1 is such a change, and the section below describes it.


Release 1.1
-----------

Release 1.1, commit 98d8782, is the release 1.0 macro with one register rule added by a metal-only
ECO. A write to ``DESC`` i whose ``log2_size`` is above 10, or whose ``min_level`` is above its
``max_level``, is refused like a transfer to an unmapped address: it writes nothing and completes
with ``apb_pslverr`` high (``doc/interface.rst``, "Descriptor rule"). The driver therefore sees a bad
descriptor at the write. Reads, accepted writes, resets, the pipelines and every port's timing
budget stay as in release 1.0.

For the integrator the base layers are those of release 1.0, so the macro's placements in the chip
stay valid and only metal masks change. The views compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - release 1.1 against release 1.0
   * - LEF abstract
     - identical (pins, obstructions and outline)
   * - GDS
     - new wires and vias on M1 to M6 and V1 to V5; base layers and everything from V6 up unchanged
   * - netlist
     - the same cells, with 14 spare gates connected and 13 new nets
   * - SPEF
     - changed on the rerouted nets
   * - Liberty at SS and FF
     - the same 1,182 arcs. Clock-to-output ranges and the clock latency are within 0.1 ps of
       release 1.0, and each model times every port within 2 ps of its own flat block
   * - SDC per mode
     - the same constraints. The clk port budgets name another reference register
       (``u_address.u_quad.slot[12].word[13]`` in place of ``word[41]``), because the committed
       constraints pick it on the extracted clock tree, as sign-off does
   * - routed database
     - the release 1.1 ECO database

The change took 14 of the 396 spare gates and flops, all in the five clusters nearest the APB slave
(``spare_0_0``, ``spare_1_0``, ``spare_2_0``, ``spare_0_1`` and ``spare_1_1``). ``doc/spare_cells_1_1.csv``
lists every spare of the release 1.1 layout as free, used or tie, written by ``make eco-spare-list``
from that layout's own database. A spare counts as free only when every input other than a flop's
clock is on its cluster's tie net and its output drives nothing. 382 remain free, and the tie cells of
the five clusters still hold their unused spares low. The release 1.0 list stays in
``doc/spare_cells.csv``.

The next metal-only ECO starts from the release 1.1 final database (``build/eco/flow/final.odb``,
with its DEF beside it), which ``make eco-metal`` rebuilds from the committed files, and from the
release 1.1 list of spares, never from the place stage's record. It takes a new stage of its own
beside ``flow/metal_eco.tcl``, its own patches in ``eco/`` on top of the release 1.1 ones and its own
sign-off configuration whose ``[frozen]`` start is the release 1.1 final DEF. ``runs/release-1.1.rst``
records the release 1.1 round.


Release 2.0
-----------

Release 2.0, commit 41aa715, is the 1.2 GHz grade: release 1.1's function in a layout of its own, closed with
``clk`` at 833 ps, for the faster part of the texture processor. It is a drop-in replacement for release 1.1 in
that part. The integrator swaps the views for the grade's and changes nothing else in the chip's floorplan or
grid. The specification's section "The 1.2 GHz grade (release 2.0)" gives its Vt plan, clock and grid, and
``runs/release-2.0.rst`` its sign-off.

What stays the same
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 2.0 against release 1.1
   * - outline
     - the same die, 155.736 x 108.540 um, and the same core
   * - pins
     - every port at the same place, with the same shape and layer, in the same order. Sign-off's
       frozen check against release 1.1's final layout passed ports, pins, pin order and outline
       with 0 changes
   * - M9 supply straps
     - unchanged, with every cut under them (frozen layer M9, 0 changes)
   * - LEF abstract pins
     - equal: ``make views-1g2-pins`` compares the 615 pins (names, direction, use, layers and
       shapes) and the size with release 1.1's LEF. The obstructions differ, since the cells and
       wires under them are the grade's
   * - function
     - release 1.1's, descriptor rule included. The grade's equivalence proof compares its routed
       netlist with the same RTL, and the grade's bench runs are release 1.1's
   * - latencies and throughput
     - 24 cycles from request to tap and 12 from grant to result, 100% on the workload, as in the
       netlist bench runs below
   * - port budgets outside the block
     - the same in ps (request and result 450, tap and grant 400, fill 500, APB 4 ns), counted from
       the mean clock arrival. Scan ports keep half a period, now 416.5 ps in function mode
   * - scan, spares, resets
     - the same 17 chains and scan ports, 429 spare cells in the same 33 clusters, the same resets

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 2.0
   * - Liberty at SS and FF
     - written with ``clk`` at 833 ps. The ``clk`` latency is 274.7 ps at SS and 163.3 ps at FF (release
       1.1: 266.4 and 156.5), and the clock-to-output ranges are 145.9 to 501.2 ps at SS and 79.3 to
       281.1 ps at FF (release 1.1: 142.2 to 616.4 and 78.4 to 319.1)
   * - SDC per mode
     - function mode at 833 ps; shift mode unchanged
   * - power
     - 57.1 mW on the workload at the typical corner, 47.0 mW of it in the SRAMs (release 1.0: 51.1
       and 42.7). Estimates, as for release 1.0
   * - current per rail
     - about 82 mA at 0.7 V (release 1.0: about 73 mA)
   * - static IR drop inside the block
     - 1.35% on ``VDD`` (9.48 mV, SRAM 5) and 1.35% on ``VSS`` (9.44 mV, SRAM 3), against the grade's limit
       of 1.45%. Of the 3% per rail, 1.65% (11.5 mV) is left for the chip's grid above the M9 straps,
       where the faster part's grid is expected to take about 1.55%
   * - GDS, netlist, SPEF, routed database
     - the grade's own: other cells, placement and wiring under the same pins and M9 straps

Sign-off's mean clock arrival at the registers, from which the neighbours' port budgets count, moved by less
than 2 ps against release 1.1:

.. list-table:: Mean clock arrival at the registers, whole sign-offs, ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock and corner
     - release 1.1
     - release 2.0
     - difference
     - limit
   * - ``clk``, SS
     - 258.2
     - 259.6
     - +1.4
     - 10
   * - ``clk``, TT
     - 191.3
     - 191.9
     - +0.6
     - none
   * - ``clk``, FF
     - 152.9
     - 152.9
     - 0.0
     - 10
   * - ``pclk``, SS
     - 61.8
     - 61.1
     - -0.7
     - 10
   * - ``pclk``, FF
     - 36.6
     - 36.0
     - -0.6
     - 10

The project's own arrival check (``make check-arrival``), which averages over the 576 ``clk`` and 50 ``pclk``
port registers with the flow's extraction, reads +2.8 and +1.2 ps for ``clk`` at SS and FF and -1.7 and -1.1 ps for
``pclk``. The release 1.1 figures are from its whole sign-off in the release 2.0 run of ``make release``; they
equal release 1.0's in the table under Clocks above but for ``pclk`` at SS (61.8 against 61.7 ps). Sign-off holds the ``clk`` port registers within 41.65 ps of the mean in function mode at the
grade's period; they lie within 11.4 ps at SS. The hold slack of the APB inputs at FF, which the chip's
``pclk`` tree meets, is +8.8 ps on ``apb_pwdata[19]`` (release 1.0: +8.0 ps on ``apb_pwdata[8]``).

Worst slack per stage
~~~~~~~~~~~~~~~~~~~~~

From ``make check-stages`` on the grade's routed database (``build/grade/flow/final.odb``), in function mode at
833 ps, with the flow's extraction of the routed wires, as in the release table above. Slacks are in ps.

.. list-table:: Worst slack per stage, release 2.0
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 29.8
     - 38.8
     - 13.5
   * - address
     - ``tmu_face_select``
     - 256
     - 51.1
     - 37.5
     - 12.6
   * - address
     - ``tmu_recip``
     - 1,655
     - 32.0
     - 32.9
     - 9.7
   * - address
     - ``tmu_project``
     - 765
     - 26.2
     - 37.4
     - 12.7
   * - address
     - ``tmu_quad_lod``
     - 3,570
     - 35.4
     - 34.3
     - 11.2
   * - address
     - ``tmu_tap_gen``
     - 1,093
     - 82.7
     - 33.6
     - 11.1
   * - address
     - outputs
     - 122
     - 103.2
     - 97.2
     - 48.8
   * - filter
     - ``tmu_store_arb``
     - 456
     - 30.6
     - 33.9
     - 11.1
   * - filter
     - ``tmu_texel_store``
     - 1,481
     - 169.5
     - 30.1
     - 10.1
   * - filter
     - ``tmu_filter``
     - 2,943
     - 25.6
     - 34.3
     - 11.0
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 36.2
     - 35.7
     - 11.7
   * - filter
     - outputs
     - 67
     - 89.9
     - 74.6
     - 29.3

Every stage meets setup and hold at 833 ps. The tightest are the filter, the projection, the address control and
the store arbiter, within 6 ps of one another. Sign-off, with its own extraction, gives +30.2 ps on the worst
function path.

Latency in the netlist bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's whole sign-off played the twelve bench runs of release 1.1 on the grade's synthesized and final
netlists, with no cell delays, from three random power-up states and from all ones. Every run passed, with
``clk`` at 0.834 ns in the bench (its clock rounds to the picosecond). The four workload runs on the final
netlist printed ``FIGURE req_to_tap_cycles 24``, ``FIGURE gnt_to_res_cycles 12`` and ``FIGURE throughput_pct
100.00``. The exact latency was checked on the same samples from every start:

.. list-table:: Samples whose latency was checked, release 2.0 final netlist
   :header-rows: 1
   :widths: 50 25 25

   * - run
     - tap requests
     - results
   * - ``test=workload,case=workload``
     - 2,000
     - 2,001
   * - ``test=seams,case=seams``
     - 1,076
     - 1,078
   * - ``test=sizes,case=sizes``
     - 300
     - 349
   * - ``test=special,case=special``
     - 1,208
     - 1,230
   * - ``test=malformed,case=malformed``
     - 135
     - 136
   * - ``test=backpressure,case=seams,seed=2``
     - 0
     - 97
   * - ``test=apb,case=midstream``
     - 3,848
     - 3,849
   * - ``test=reset_core,case=seams,seed=3``
     - 0
     - 22
   * - ``test=reset_apb,case=seams,seed=4``
     - 0
     - 3
   * - ``test=store_order,case=filter,seed=5``
     - 0
     - 56
   * - ``test=random,case=workload,seed=7``
     - 0
     - 5
   * - ``test=store_cases,seed=6``
     - 0
     - 138

The counts differ from release 1.0's table above because the release 1.1 bench and cases differ from release
1.0's, not because of the grade.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

``make views-1g2`` (and ``make views``, which builds all four) writes the grade's views into
``build/views-1g2``: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode and the routed database, and runs
the same view checks on them as for the releases, then compares its LEF pins with release 1.1's. ``make
grade-final`` rebuilds the grade's layout alone into ``build/grade/flow``, and ``make signoff-1g2`` signs it off
and runs its own checks. The grade's 429 spare cells are all unused: ``doc/spare_cells_1g2.csv``, written by ``make
grade-spare-list`` from its final database, lists 396 free spares and 33 tie cells. A metal-only change to the
grade starts from that database and that list, as release 1.1 started from release 1.0's.


Release 2.1
-----------

Release 2.1, commit 89fcc8c, is release 2.0 with less power: a clock gate in front of each SRAM and of each
descriptor entry, closed with ``clk`` at 833 ps against the same limits and a ceiling of 46.0 mW on the workload. It
is a drop-in replacement for release 2.0 in the faster part. The integrator swaps release 2.0's views for release
2.1's and changes nothing else in the chip's floorplan or grid. The specification's section "Release 2.1: power
recovery of the 1.2 GHz grade" gives the gates and their tree, and ``runs/release-2.1.rst`` the sign-off.

What stays the same
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 2.1 against release 2.0
   * - outline
     - the same die, 155.736 x 108.540 um, and the same core
   * - pins
     - every port at the same place, with the same shape and layer, in the same order, which are
       release 1.1's. Sign-off's frozen check against release 2.0's final layout passed ports, pins,
       pin order and outline with 0 changes
   * - M9 supply straps
     - unchanged, with every cut under them (frozen layer M9, 0 changes)
   * - LEF abstract pins
     - equal: ``make views-2.1`` compares the 615 pins (names, direction, use, layers and shapes)
       and the size with release 2.0's LEF
   * - function
     - release 1.1's, cycle for cycle. Release 2.1's equivalence proof compares its routed netlist
       with its own RTL, and its bench runs are release 1.1's
   * - latencies and throughput
     - 24 cycles from request to tap and 12 from grant to result, 100% on the workload
   * - Liberty timing at 833 ps
     - both corners written at 833 ps as for release 2.0, with the figures below
   * - port budgets outside the block
     - the same in ps, counted from the mean clock arrival
   * - scan, spares, resets
     - the same 17 chains and scan ports, 429 spare cells in the same 33 clusters, all free
       (``doc/spare_cells_2_1.csv``), the same resets

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 2.1
   * - power
     - 42.2 mW on the workload at the typical corner, 32.8 mW of it in the SRAMs (release 2.0: 57.1
       and 47.0). Estimates, as for the releases before
   * - current per rail
     - about 60 mA at 0.7 V (release 2.0: about 82 mA)
   * - static IR drop inside the block
     - 1.01% on ``VDD`` (7.07 mV) and 1.12% on ``VSS`` (7.84 mV), against the limit of 1.45% (release
       2.0: 1.35% on each). Of the 3% per rail, 1.88% (13.2 mV) on ``VSS`` and 1.99% on ``VDD`` is
       left for the chip's grid above the M9 straps, which now carries about a quarter less current
       than with release 2.0
   * - Liberty at SS and FF
     - the ``clk`` latency is 270.4 ps at SS and 157.4 ps at FF (release 2.0: 274.7 and 163.3), and the
       clock-to-output ranges are 148.6 to 489.0 ps at SS and 80.8 to 277.3 ps at FF (release 2.0: 145.9 to 501.2 and 79.3
       to 281.1)
   * - clock gates
     - 116 in all (release 2.0: 92): one in front of each SRAM and one in front of each descriptor
       entry, each with its test enable on ``scan_en``
   * - GDS, netlist, SPEF, routed database
     - release 2.1's own: other cells, placement and wiring under the same pins and M9 straps

Sign-off's mean clock arrival at the registers, from which the neighbours' port budgets count:

.. list-table:: Mean clock arrival at the registers, whole sign-offs, ps
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - clock and corner
     - release 1.1
     - release 2.0
     - release 2.1
     - against 1.1
     - against 2.0
   * - ``clk``, SS
     - 258.2
     - 259.6
     - 252.8
     - -5.4
     - -6.8
   * - ``clk``, TT
     - 191.3
     - 191.9
     - 187.7
     - -3.6
     - -4.2
   * - ``clk``, FF
     - 152.9
     - 152.9
     - 150.6
     - -2.3
     - -2.3
   * - ``pclk``, SS
     - 61.8
     - 61.1
     - 59.1
     - -2.7
     - -2.0
   * - ``pclk``, FF
     - 36.6
     - 36.0
     - 35.3
     - -1.3
     - -0.7

The limit is 10 ps against release 1.1 at SS and FF. The project's own arrival check (``make check-arrival``) over
the port registers reads -2.5 ps at the budget reference and -4.1 ps over 574 port registers for ``clk`` at SS, -0.1 and
-1.3 ps at FF, and -2.8 and -1.3 ps for ``pclk`` at SS and FF. Release 1.1 has 576 ``clk`` port registers by the
same trace. The trace counts the last register of each scan chain as a port register, since ``scan_out`` has a
budget, and counts a register once. In release 2.1 two chains end on registers that are port registers of
``req_desc`` and ``req_quad`` already (``u_control.out_min_level[1]`` and ``u_control.quad_open``), so 560
functional port registers and 16 chain ends make 574. The functional port registers of every port but ``scan_out``
are the same 560 in releases 1.1, 2.0 and 2.1, read port by port with the check's rules. Sign-off holds the ``clk`` port registers within 41.65 ps of the mean; they lie
within 8.5 ps at SS. The hold slack of the APB inputs at FF is +8.3 ps on ``apb_pwdata[18]``.

Worst slack per stage
~~~~~~~~~~~~~~~~~~~~~

From ``make check-stages`` on release 2.1's routed database (``build/power/flow/final.odb``), in function mode at
833 ps, with the flow's extraction of the routed wires. Slacks are in ps.

.. list-table:: Worst slack per stage, release 2.1
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 23.0
     - 40.5
     - 14.3
   * - address
     - ``tmu_face_select``
     - 256
     - 105.0
     - 38.6
     - 13.1
   * - address
     - ``tmu_recip``
     - 1,655
     - 24.9
     - 33.8
     - 10.6
   * - address
     - ``tmu_project``
     - 765
     - 22.2
     - 34.4
     - 11.5
   * - address
     - ``tmu_quad_lod``
     - 3,570
     - 27.1
     - 32.2
     - 9.3
   * - address
     - ``tmu_tap_gen``
     - 1,093
     - 67.3
     - 34.7
     - 12.2
   * - address
     - outputs
     - 122
     - 112.8
     - 121.1
     - 54.9
   * - filter
     - ``tmu_store_arb``
     - 456
     - 28.5
     - 30.9
     - 9.6
   * - filter
     - ``tmu_texel_store``
     - 1,489
     - 125.5
     - 34.0
     - 10.8
   * - filter
     - ``tmu_filter``
     - 2,943
     - 28.9
     - 36.4
     - 12.3
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 38.3
     - 35.4
     - 10.6
   * - filter
     - outputs
     - 67
     - 133.0
     - 75.6
     - 29.2

Every stage meets setup and hold at 833 ps. The tightest are the projection, the address control and the
reciprocal. The texel store has eight endpoints more than in release 2.0, the SRAM gates' enables, and keeps 125 ps.
Sign-off, with its own extraction, gives +27.9 ps on the worst function path. The descriptor table is not a stage
of either pipeline. Its new gates' enables keep at least 42.7 ps of setup slack at SS in sign-off's timing.

Latency in the netlist bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's whole sign-off played the twelve bench runs of release 1.1 on its synthesized and final netlists,
with no cell delays, from three random power-up states and from all ones, and every run passed. The four workload
runs on the final netlist printed ``FIGURE req_to_tap_cycles 24``, ``FIGURE gnt_to_res_cycles 12`` and ``FIGURE
throughput_pct 100.00``, as did those on the synthesized netlist, with the bench's latency assertions on every
uncontended sample.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

``make views-2.1`` (and ``make views``, which builds all four) writes release 2.1's views into ``build/views-2.1``
and runs the same view checks on them, then compares its LEF pins with release 2.0's. ``make power-final`` rebuilds
its layout alone into ``build/power/flow``, and ``make signoff-2.1`` signs it off and runs its own checks.
``doc/spare_cells_2_1.csv``, written by ``make power-spare-list`` from its final database, lists 396 free spares and
33 tie cells.


Release 1.2
-----------

Release 1.2 is release 1.1 with less power: the clock gates of release 2.1 in front of each SRAM and each
descriptor entry, closed with ``clk`` at 1.0 ns against release 1.1's limits, an own IR drop of at most 1.60% and a
ceiling of 40.0 mW on the workload. It is a drop-in replacement for release 1.1 in the base part. The integrator
swaps release 1.1's views for release 1.2's and changes nothing else in the chip's floorplan or grid. The
specification's section "Release 1.2: power recovery of the 1.0 GHz part" describes it, and ``runs/release-1.2.rst``
holds the sign-off.

What stays the same
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 1.2 against release 1.1
   * - outline
     - the same die, 155.736 x 108.540 um, and the same core
   * - pins
     - every port at the same place, with the same shape and layer, in the same order. Sign-off's
       frozen check against release 1.1's final layout passed ports, pins, pin order and outline with
       0 changes
   * - M9 supply straps
     - unchanged, with every cut under them (frozen layer M9, 0 changes)
   * - LEF abstract pins
     - equal: ``make views-1.2`` compares the 615 pins (names, direction, use, layers and shapes) and
       the size with release 1.1's LEF
   * - function
     - release 1.1's, cycle for cycle. Release 1.2's equivalence proof compares its routed netlist with
       its own RTL, which is release 2.1's, and its bench runs are release 1.1's
   * - latencies and throughput
     - 24 cycles from request to tap and 12 from grant to result, 100% on the workload
   * - Liberty timing at 1.0 ns
     - both corners written at 1.0 ns as for release 1.1, with the figures below
   * - port budgets outside the block
     - the same in ps, counted from the mean clock arrival
   * - scan and resets
     - the same 17 chains and scan ports, the same resets

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 1.2
   * - power
     - 38.6 mW on the workload at the typical corner, 30.9 mW of it in the SRAMs (release 1.1: 51.1 and
       42.7). Estimates, as for the releases before
   * - current per rail
     - about 55 mA at 0.7 V (release 1.1: about 73 mA)
   * - static IR drop inside the block
     - 1.15% on each rail (8.04 mV), against the limit of 1.60%, which is release 1.1's own drop.
       The chip's grid above the M9 straps was closed with 1.40% of the 3% per rail and now carries
       about a quarter less current, so its own drop falls too
   * - Liberty at SS and FF
     - the ``clk`` latency is 268.3 ps at SS and 158.1 ps at FF (release 1.1: 266.4 and 156.5), and the
       clock-to-output ranges are 148.7 to 571.5 ps at SS and 80.5 to 301.4 ps at FF (release 1.1: 142.2
       to 616.4 and 78.4 to 319.1)
   * - clock gates
     - 116 in all (release 1.1: 92): one in front of each SRAM and one in front of each descriptor
       entry, each with its test enable on ``scan_en``
   * - spare cells
     - the same 429 cells in the same 33 clusters, now all free (``doc/spare_cells_1_2.csv``), since
       the descriptor rule that release 1.1 built from 14 of them is synthesized with the rest
   * - GDS, netlist, SPEF, routed database
     - release 1.2's own: other cells, placement and wiring under the same pins and M9 straps

Sign-off's mean clock arrival at the registers, from which the neighbours' port budgets count:

.. list-table:: Mean clock arrival at the registers, whole sign-offs, ps
   :header-rows: 1
   :widths: 30 20 20 30

   * - clock and corner
     - release 1.1
     - release 1.2
     - against 1.1
   * - ``clk``, SS
     - 258.2
     - 254.2
     - -4.0
   * - ``clk``, TT
     - 191.3
     - 188.4
     - -2.9
   * - ``clk``, FF
     - 152.9
     - 150.8
     - -2.1
   * - ``pclk``, SS
     - 61.8
     - 61.8
     - 0.0
   * - ``pclk``, FF
     - 36.6
     - 36.4
     - -0.2

The limit is 10 ps against release 1.1 at SS and FF. The project's own arrival check (``make check-arrival``) over
the port registers reads -0.9 ps at the budget reference and -0.6 ps over 576 port registers for ``clk`` at SS,
-0.1 and +0.0 ps at FF, and ``pclk`` within 0.1 ps. Sign-off holds the ``clk`` port registers within 50 ps of the
mean; they lie within 11.9 ps at SS. The hold slack of the APB inputs at FF is +8.5 ps on ``apb_paddr[4]``.

Worst slack per stage
~~~~~~~~~~~~~~~~~~~~~

From ``make check-stages`` on release 1.2's routed database (``build/base/flow/final.odb``), in function mode at
1.0 ns, with the flow's extraction of the routed wires. Slacks are in ps.

.. list-table:: Worst slack per stage, release 1.2
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 102.7
     - 36.1
     - 12.4
   * - address
     - ``tmu_face_select``
     - 256
     - 213.7
     - 33.1
     - 10.2
   * - address
     - ``tmu_recip``
     - 1,655
     - 34.0
     - 32.4
     - 10.3
   * - address
     - ``tmu_project``
     - 765
     - 30.2
     - 34.4
     - 11.3
   * - address
     - ``tmu_quad_lod``
     - 3,570
     - 30.0
     - 34.5
     - 11.9
   * - address
     - ``tmu_tap_gen``
     - 1,093
     - 183.3
     - 33.1
     - 10.5
   * - address
     - outputs
     - 122
     - 187.4
     - 121.8
     - 54.8
   * - filter
     - ``tmu_store_arb``
     - 456
     - 40.7
     - 32.7
     - 10.1
   * - filter
     - ``tmu_texel_store``
     - 1,489
     - 235.9
     - 32.3
     - 10.2
   * - filter
     - ``tmu_filter``
     - 2,943
     - 26.6
     - 35.3
     - 10.5
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 101.6
     - 34.7
     - 11.1
   * - filter
     - outputs
     - 67
     - 243.1
     - 76.1
     - 30.1

Every stage meets setup and hold at 1.0 ns. The tightest are the filter's blend, the quad LOD and the projection.
Sign-off, with its own extraction, gives +32.1 ps on the worst function path, the same blend path.

Latency in the netlist bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's whole sign-off played the twelve bench runs of release 1.1 on its synthesized and final netlists, with
no cell delays, from three random power-up states and from all ones, and every run passed. The workload runs gave
24 cycles from request to tap, 12 from grant to result and 100% throughput, with the bench's latency assertions on
every uncontended sample.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

``make views-1.2`` (and ``make views``, which builds all five) writes release 1.2's views into ``build/views-1.2``
and runs the same view checks on them, then compares its LEF pins with release 1.1's. ``make base-final`` rebuilds
its layout alone into ``build/base/flow``, and ``make signoff-1.2`` signs it off and runs its own checks.


Release 3.0
-----------

Release 3.0 is release 1.2's function, cycle for cycle, in a smaller outline for the next chip: die 143.208 x
100.440 um (14,383.8 um2) instead of 155.736 x 108.540 um (16,903.6 um2). It is a new part, not a drop-in for
release 1.2. Its outline, LEF, pin positions and M9 straps are its own, so the chip's floorplan and grid are drawn
for it. The specification's section "Release 3.0: area recovery of the 1.0 GHz part" describes it, and the run
record "Release 3.0, area recovery of the 1.0 GHz part" holds its sign-off. The figures below come from that
record's closing run, ``make signoff-3.0`` on the layout built from the inputs of 5417a42 (SIGNOFF PASS, 29 checks
passed), and from the own checks run on the same database. That commit was made on an earlier machine and is not
in this repository's history. Its layout inputs are those of the release commit 3776ad4, whose release run rebuilt
the layout and gave the same sign-off figures.

What stays the same
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 3.0 against release 1.2
   * - edges and pin order
     - every port on the same edge as in release 1.1 and 1.2, in the same order along it, with the same layer
       (M4 on the west edge, M5 on the north and south edges) and shape. Sign-off's frozen check against release
       1.2's final layout passed ports and pin order with 0 changes
   * - function
     - release 1.2's at the ports, cycle for cycle. The lockstep bench compares every output of both RTLs on
       every edge, and release 3.0's equivalence proof compares its routed netlist with its own RTL
   * - latencies and throughput
     - 24 cycles from request to tap and 12 from grant to result, 100% on the workload
   * - Liberty timing at 1.0 ns
     - both corners are written at 1.0 ns as for release 1.2, with release 3.0's own latencies (below)
   * - port budgets outside the block
     - the same in ps, counted from the block's own mean clock arrival
   * - scan and resets
     - the same 17 chains and scan ports, the same resets
   * - limits
     - release 1.2's: 1.0 ns at SS, hold at FF, insertion 350 ps and skew 80 ps, own IR drop 1.60% per rail,
       40.0 mW on the workload

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 3.0
   * - outline
     - die 143.208 x 100.440 um (aspect 1.426), core 138.888 x 96.120 um with the same 2.16 um margin on each
       side (release 1.2: die 155.736 x 108.540 um)
   * - LEF
     - its own abstract of 143.208 x 100.440 um with 615 pins (613 signal and the two supplies). The view check
       compares its pins with release 1.1's LEF by name, direction, use, layers, shape sizes and order along
       each edge. It passed on the views of the final layout in the release run at 3776ad4 (west 170, south
       116, north 327 pins)
   * - pin positions
     - each group keeps its edge and order, respaced inside its own region of the new die, as the
       specification's table "Pins on the frozen die" gives them. The SRAM row now spans x = 25.62 to 119.93
       um, with the grant and fill pins over it from 25.692 to 112.956 um and the tap pins from 121.020 to
       132.636 um. ``clk`` sits at x = 137.244 um on the south edge, near the southeast corner
   * - M9 supply straps
     - seven per rail, 1.6 um wide at a pitch of 21.6 um, at the same x as release 1.2's: ``VDD`` centred at
       8.76 um and every 21.6 um to 138.36 um, each ``VSS`` strap 2.6 um west of its ``VDD`` strap. They run
       from y = 2.151 um to 98.289 um (release 1.2: to 106.389 um)
   * - power
     - 37.59 mW on the workload at the typical corner, 30.91 mW of it in the SRAMs (release 1.2: 38.60 and
       30.91). Estimates, as for the releases before
   * - current per rail
     - about 54 mA at 0.7 V (release 1.2: about 55 mA), on 14.9% less area, so about 14% more per um2
   * - static IR drop inside the block
     - 1.51% on ``VDD`` (10.6 mV) and 1.54% on ``VSS`` (10.8 mV), against the limit of 1.60%. With the chip's
       grid closed at 1.40% as before, the sum stays under 3%. The worst point lies in the top rows west of the
       SRAM row, at about (18, 98) um
   * - clock arrival
     - ``clk`` reaches the registers about 23 ps earlier at SS and 13 ps earlier at FF than in release 1.2
       (table below)
   * - clock gates
     - 107 on ``clk`` (release 1.2: 116), one in front of each SRAM among them
   * - spare cells
     - 390 cells in 30 clusters, 43.3 um2 (release 1.2: 429 in 33), all in place after routing: 360 spare
       gates and flops, all free, and 30 tie cells (``doc/spare_cells_3_0.csv``, from ``make
       area-spare-list``, which also checks that none is in use)
   * - scan chains
     - the same ports, with 5,736 flops: 16 chains of 355 or 356 on ``clk`` and one of 54 on ``pclk``
   * - GDS, netlist, SPEF, routed database
     - release 3.0's own

Sign-off's mean clock arrival at the registers, from which the neighbours' port budgets count:

.. list-table:: Mean clock arrival at the registers, whole sign-offs, ps
   :header-rows: 1
   :widths: 30 20 20 30

   * - clock and corner
     - release 1.2
     - release 3.0
     - against 1.2
   * - ``clk``, SS
     - 254.2
     - 231.6
     - -22.6
   * - ``clk``, TT
     - 188.4
     - 171.7
     - -16.7
   * - ``clk``, FF
     - 150.8
     - 137.5
     - -13.3
   * - ``pclk``, SS
     - 61.8
     - 58.7
     - -3.1
   * - ``pclk``, FF
     - 36.4
     - 35.1
     - -1.4

Release 3.0's smaller tree clocks its registers earlier. The project's arrival check (``make check-arrival``
against release 1.2's final layout, run on its own at two threads) reads -22.0 ps at the budget reference and -23.8
ps over the 576 ``clk`` port registers at SS, -12.8 and -13.7 ps at FF, and ``pclk`` within 3.4 ps. Its 10 ps
bound is meant for a drop-in, so on this new part it fails and is not judged. The port budgets of the ports hold
from release 3.0's own arrival, and its Liberty models carry that arrival. A chip whose clock tree was balanced for
release 1.2's latency must be balanced again for release 3.0. Sign-off holds the ``clk`` port registers within
50 ps of the mean, and they lie within 15.2 ps at SS. The hold slack of the APB inputs at FF is +8.7 ps on
``apb_pwdata[14]``.

Worst slack per stage
~~~~~~~~~~~~~~~~~~~~~

From ``make check-stages`` on release 3.0's routed database (``build/area/flow/final.odb``), in function mode at
1.0 ns, with the flow's extraction of the routed wires, as ``make signoff-3.0`` ran it. Slacks are in ps.

.. list-table:: Worst slack per stage, release 3.0
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 97.6
     - 28.8
     - 8.6
   * - address
     - ``tmu_face_select``
     - 256
     - 174.1
     - 35.7
     - 11.5
   * - address
     - ``tmu_recip``
     - 1,655
     - 43.3
     - 31.4
     - 9.3
   * - address
     - ``tmu_project``
     - 693
     - 37.5
     - 37.4
     - 12.5
   * - address
     - ``tmu_quad_lod``
     - 1,909
     - 49.9
     - 33.8
     - 11.3
   * - address
     - ``tmu_tap_gen``
     - 1,015
     - 174.8
     - 35.4
     - 11.9
   * - address
     - outputs
     - 122
     - 263.4
     - 87.0
     - 37.2
   * - filter
     - ``tmu_store_arb``
     - 456
     - 88.1
     - 32.1
     - 10.1
   * - filter
     - ``tmu_texel_store``
     - 1,229
     - 233.4
     - 31.8
     - 10.1
   * - filter
     - ``tmu_filter``
     - 1,487
     - 34.8
     - 31.9
     - 10.0
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 104.1
     - 32.7
     - 10.3
   * - filter
     - outputs
     - 67
     - 235.3
     - 70.0
     - 25.0

Every stage meets setup and hold at 1.0 ns. The tightest are the filter's blend, the projection and the
reciprocal. Sign-off, with its own extraction, gives +43.1 ps on the worst function path, from the reciprocal's
output into the projection's first stage.

Latency in the netlist bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's whole sign-off played the twelve bench runs on its synthesized and final netlists, with no cell
delays, from three random power-up states and from all ones, and every run passed. The workload runs gave 24
cycles from request to tap, 12 from grant to result and 100% throughput, with the bench's latency assertions on
every uncontended sample.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

``make views-3.0`` (and ``make views``, which builds all six) writes release 3.0's views into ``build/views-3.0``
and runs the same view checks on them, then compares its LEF pins with release 1.1's by name, direction, use,
layers, shape sizes and order along each edge. In the release run (``runs/release-3.0.rst``, section "Release
run") the views of the final layout passed their checks: the Liberty gives a ``clk`` latency of 244.6 ps at SS and
145.2 ps at FF (release 1.2: 268.3 and 158.1), clock-to-output from 148.8 to 434.6 ps at SS and from 80.5 to 239.9
ps at FF (release 1.2: 148.7 to 571.5 and 80.5 to 301.4), and times every port within 2.0 ps of the flat block.
``make area-final`` rebuilds release 3.0's layout alone into ``build/area/flow``, and ``make signoff-3.0`` signs it
off and runs its own checks.


Release 4.0
-----------

Release 4.0 is release 3.0 with parity on its texel store for the data-centre chip. Every SRAM word carries two
even-parity bits, every tap that is not flagged missing is checked on the word it reads, and the driver learns of an
upset through three registers at 0x60 to 0x68 and the interrupt ``irq_parity``. At every other port it is release
3.0's, cycle for cycle. It is a new part with an outline, LEF, pin positions and M9 straps of its own. The
specification's section "Release 4.0: texel parity for the data-centre chip" and the interface's registers describe
it, and the run record "Release 4.0" holds its sign-off. The figures below come from ``make signoff-4.0`` on the
layout of the RTL frozen at a46f826 (SIGNOFF PASS with the record written), and from the own checks on the same
database.

What stays the same
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 4.0 against release 3.0
   * - ports
     - every port of release 3.0 on the same edge, in the same order, with the same layer and shape. Sign-off's
       frozen check against release 3.0's final layout passed, with ``irq_parity`` the one port added
   * - function
     - release 3.0's at every port but ``irq_parity``, cycle for cycle, parity errors or not. The lockstep bench
       compares both RTLs on every edge, and release 3.0's bench passes unchanged on release 4.0's RTL
   * - latencies and throughput
     - 24 cycles from request to tap and 12 from grant to result, 100% on the workload
   * - port budgets outside the block
     - the same in ps, counted from the block's own mean clock arrival, and 4 ns on ``pclk`` for ``irq_parity``
   * - scan and resets
     - the same 17 chains and scan ports, the same resets
   * - limits
     - release 3.0's: 1.0 ns at SS, hold at FF, insertion 350 ps and skew 80 ps, own IR drop 1.60% per rail,
       40.0 mW on the workload, a die of at most 16,000 um2

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - release 4.0
   * - outline
     - die 147.096 x 102.600 um (15,092.1 um2, aspect 1.434), core 142.776 x 98.280 um with the same 2.16 um
       margin (release 3.0: die 143.208 x 100.440 um)
   * - LEF
     - its own abstract of 147.096 x 102.600 um with 616 pins (614 signal and the two supplies). The view check
       compares its pins with release 3.0's LEF by name, direction, use, layers, shapes and order along each edge,
       with ``irq_parity`` on the south edge the one addition
   * - ``irq_parity``
     - an output on the south edge, on M5 with ``apb_pready``'s shape, at x = 47.772 um, right after the APB
       group and before ``rst_n``. It leaves from a ``pclk`` flop, with a budget of 4 ns on ``pclk``
   * - pin positions
     - each group keeps its edge and order, respaced inside its own region of the new die
       (``parity/pins_4_0.txt``). The SRAM row spans x = 24.46 to 123.34 um
   * - M9 supply straps
     - seven per rail, 1.6 um wide at a pitch of 21.6 um, at the same x as release 3.0's: ``VDD`` centred at
       8.76 um and every 21.6 um to 138.36 um, each ``VSS`` strap 2.6 um west of its ``VDD`` strap, from y = 2.151
       um to 100.449 um
   * - power
     - 37.90 mW on the workload at the typical corner, 30.91 mW of it in the SRAMs (release 3.0: 37.59 and 30.91).
       Estimates, as for the releases before
   * - current per rail
     - about 54 mA at 0.7 V, as release 3.0
   * - static IR drop inside the block
     - 0.88% on ``VDD`` (6.1 mV) and 0.97% on ``VSS`` (6.8 mV), against the limit of 1.60%, with the worst points
       at the SRAMs' supply pins. At release 3.0's worst point, in the top rows 7.6 um west of the SRAM row, the
       drop is 0.77% and 0.85% (release 3.0: 1.51% and 1.54%). The grid has M5 pairs beside both ends of the row
       and M8 pairs under it and along the top edge, on release 3.0's M9 straps
   * - clock arrival
     - ``clk`` reaches the registers about 12 ps later at SS and 7 ps later at FF than in release 3.0 (table below)
   * - clock gates
     - 108 on ``clk`` (release 3.0: 107)
   * - spare cells
     - 325 cells in 25 clusters, 36.1 um2: 300 spare gates and flops, all free, and 25 tie cells
       (``doc/spare_cells_4_0.csv``, from ``make parity-spare-list``)
   * - scan chains
     - the same ports, with 6,022 flops: 16 chains of 371 or 372 on ``clk`` and one of 82 on ``pclk``, which
       holds the ``irq_parity`` flop and its synchronizer
   * - GDS, netlist, SPEF, routed database
     - release 4.0's own

.. list-table:: Mean clock arrival at the registers, whole sign-offs, ps
   :header-rows: 1
   :widths: 30 20 20 30

   * - clock and corner
     - release 3.0
     - release 4.0
     - against 3.0
   * - ``clk``, SS
     - 231.6
     - 243.5
     - +11.9
   * - ``clk``, TT
     - 171.7
     - 180.4
     - +8.7
   * - ``clk``, FF
     - 137.5
     - 144.2
     - +6.7
   * - ``pclk``, SS
     - 58.7
     - 66.6
     - +7.9
   * - ``pclk``, FF
     - 35.1
     - 38.9
     - +3.8

A chip whose clock tree was balanced for release 3.0 must be balanced again for release 4.0. Sign-off holds the
``clk`` port registers within 50 ps of the mean, and they lie within 13.6 ps at SS.

The parity interrupt
~~~~~~~~~~~~~~~~~~~~

``irq_parity`` is high while ``PAR_STATUS`` error and ``PAR_CONTROL`` enable are both set. It rises at the third
``pclk`` edge after the core's flag (one edge later in silicon when the synchronizer's first stage misses), and is
low from ``pclk`` edge 3 after ``presetn`` falls, within the limit on ``clk`` that the interface document gives
under "Resets". A core reset alone leaves it and the log as they are. The output flop sits on the ``pclk`` scan
chain, so ``irq_parity`` toggles in scan shift and capture. The chip must mask it in test, for example by gating it
with its test mode signal before the interrupt controller.

A driver serves the interrupt in this order:

1. Read ``PAR_STATUS`` and ``PAR_LOCATION``. The location names the store slot and halves of the first tap in
   error while the count was 0. Overflow says that the log also holds taps at other slots.
2. Write ``PAR_STATUS`` with bit 0 set and the count it read in bits [31:16]. This acknowledges those taps only. If
   more were logged after the read, the count stays above 0, overflow is set and the interrupt stays high, so the
   driver reads again.
3. To test the path, write ``PAR_CONTROL`` with bit 1 and the halves to invert. The first fill whose data are
   registered after the write lands carries bad parity, and ``PAR_CONTROL`` bit 4 shows the injection pending
   until then. A read-modify-write of ``PAR_CONTROL`` never arms a second injection, because bit 1 reads 0.

Worst slack per stage
~~~~~~~~~~~~~~~~~~~~~

From ``make check-stages`` on release 4.0's routed database (``build/parity/flow/final.odb``), in function mode at
1.0 ns, with the flow's extraction of the routed wires, as ``make signoff-4.0`` ran it. Slacks are in ps. The
parity check and its registered error vector belong to the texel store's stage. The log, ``PAR_CONTROL`` and the
flag sit beside the descriptor table, outside both pipelines.

.. list-table:: Worst slack per stage, release 4.0
   :header-rows: 1
   :widths: 12 30 14 14 14 16

   * - pipeline
     - stage
     - endpoints
     - setup, SS
     - hold, SS
     - hold, FF
   * - address
     - ``tmu_addr_ctrl``
     - 270
     - 103.5
     - 35.9
     - 12.0
   * - address
     - ``tmu_face_select``
     - 256
     - 205.6
     - 36.0
     - 11.6
   * - address
     - ``tmu_recip``
     - 1,655
     - 39.7
     - 33.0
     - 9.7
   * - address
     - ``tmu_project``
     - 693
     - 36.6
     - 37.1
     - 12.6
   * - address
     - ``tmu_quad_lod``
     - 1,909
     - 45.0
     - 31.1
     - 9.5
   * - address
     - ``tmu_tap_gen``
     - 1,015
     - 168.1
     - 32.7
     - 10.4
   * - address
     - outputs
     - 122
     - 223.5
     - 64.2
     - 23.7
   * - filter
     - ``tmu_store_arb``
     - 456
     - 77.8
     - 34.3
     - 10.7
   * - filter
     - ``tmu_texel_store``
     - 1,662
     - 190.1
     - 37.7
     - 12.4
   * - filter
     - ``tmu_filter``
     - 1,487
     - 30.8
     - 32.0
     - 10.2
   * - filter
     - ``tmu_result_fifo``
     - 2,090
     - 133.1
     - 33.3
     - 10.9
   * - filter
     - outputs
     - 67
     - 248.2
     - 86.1
     - 37.5

Every stage meets setup and hold at 1.0 ns. Sign-off gives +40.5 ps on the worst function path and +6.8 ps in
shift mode, on the scan enable's paths. The parity check adds 433 endpoints to the texel store's stage, all with
more than 190 ps to spare.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

``make views-4.0`` (and ``make views``, which builds all seven) writes release 4.0's views into ``build/views-4.0``
and checks them. On the layout of the freeze the views passed their checks: the Liberty gives a ``clk`` latency of
258.8 ps at SS and 151.6 ps at FF, clock-to-output from 164.8 to 483.3 ps at SS and from 88.5 to 269.1 ps at FF, and
times every port within 2.0 ps of the flat block. ``make parity-final`` rebuilds release 4.0's layout alone into
``build/parity/flow``, and ``make signoff-4.0`` signs it off and runs its own checks.

Hand-off views
--------------

``make views`` builds the hand-off views from a routed layout into ``build/views``, which is never
committed, and checks them. Every view comes from the same layout, so the GDS, the LEF, the netlist
and the models describe one block. Each step is redone only when the layout or its own scripts and
constraints change.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - view
     - file
     - built by
     - checked by
   * - GDS
     - ``tmu.gds``
     - copy of the flow's GDS
     - GDS against LEF
   * - routed database
     - ``tmu.def``, ``tmu.odb``
     - copies of the final layout
     - the DEF is the reference of the LEF and model read-back
   * - netlist
     - ``tmu.v``
     - copy of the final netlist, scan chains stitched
     - port count against the LEF, flat timing of the ports and SDC
   * - SPEF
     - ``tmu.spef``
     - copy of the flow's extraction
     - flat timing of the ports and SDC
   * - LEF
     - ``tmu.lef``
     - ``flow/views_lef.tcl``
     - read-back against the DEF, trial top, GDS against LEF
   * - Liberty, SS and FF
     - ``tmu_ss.lib``, ``tmu_ff.lib``
     - ``flow/views.tcl``, one session a corner
     - read-back, port timing against the flat block
   * - SDC
     - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - ``flow/views_sdc.tcl``
     - slack of the committed constraints

The kit has one set of RC rules, so one SPEF serves both corners. Sign-off extracts afresh. The kit
has no layout for the SRAM, so its eight instances are empty cells in the GDS that stand for the
SRAM's LEF abstract. The flat SDC files need nothing outside the block's views.

Four variables steer ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - variable
     - default
     - use
   * - ``VIEWS_LAYOUT``
     - ``$(FLOW_DIR)``
     - Folder of the routed layout (``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``). Pointed at a copy outside the flow's folder, make leaves the flow alone and
       only builds the views.
   * - ``VIEWS_DIR``
     - ``build/views``
     - Folder of the views, logs and ``check.rpt``.
   * - ``VIEWS_THREADS``
     - 4
     - Threads of each step.
   * - ``VIEWS_PORT_LOAD``
     - 5
     - Load in fF on every output when a model is compared with the flat block.

For example, with a copy of the final layout in ``build/views/flow``::

    make views VIEWS_LAYOUT=build/views/flow VIEWS_DIR=build/views VIEWS_THREADS=4

The scripts find every pin, net, layer and port by query, so they take any routed layout of the
block. From scratch the run takes about two and a half minutes at four threads.


Abstract
~~~~~~~~

The LEF is written from the routed database with the pins as routed. M1 to M7 are closed over the
whole die except a notch around each pin, as wide as the layer's spacing to wide metal, so that a
wire of the top reaches the pin without a spacing fault. A wire that leaves a pin on its own layer
runs on through the notch beyond the pin shape, and on M4 and M5 the vias and wire ends of nets that
turn near the edge reach into the notches of their neighbours. The LEF writer therefore obstructs
every part of a wire or via that lies in a notch outside the pin shapes, so the open area around each
pin holds nothing but pin shapes. On the release layout that took 117 obstructions on M4 and 535
on M5.


Orientation
~~~~~~~~~~~

The LEF has no ``SYMMETRY`` statement, so the block is placed in R0 only, and the read-back check
fails on any other symmetry. We do not offer mirrored copies, for two reasons. A copy mirrored about
the y axis puts the M9 straps at other x positions, so the top's grid would differ between copies.
The die is not a whole number of M4 and M5 track pitches high and wide, so a mirrored copy's pins fall
off the top's tracks unless it is placed off the grid of the unmirrored ones. Neither case was
checked. A top that needs mirrored copies must ask for them, and the LEF, the trial top and these
notes then gain the other orientations.


Timing models and on-chip variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is written at one corner, in a session with only that corner's Liberty and the SPEF,
from ``constraints/views.sdc``. That file holds the clocks, the 5% derates of
``constraints/clocks.sdc`` (10% for the SRAM) and the block's exceptions. It leaves out the port
budgets and the driving cell, which the top sets on these pins itself, because a driving cell in the
block's constraints would be counted into every arc. The area is the outline's 16,903.6 um2. The
derates reach the model's arcs as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - arc
     - block's derates
     - the top
   * - setup and hold
     - included, late on the data path and early on the capture clock
     - must not derate them again (no ``-cell_check`` derate on the block)
   * - clock to output, early and late tables
     - not included
     - derates them with its own 5% cell-delay derate
   * - clock tree path (``clk`` and ``pclk`` latency)
     - not included
     - reads them as the insertion delay without variation

The setup and hold arcs have to carry the derates, because the late data path and the early capture
clock cannot be told apart once they are one number. The clock-to-output arcs are a plain sum of the
clock tree, the register and the output path, and all of these take the same derate at the top. The
top's ordinary ``set_timing_derate -cell_delay`` on every cell therefore restores the block's
variation exactly, early for hold and late for setup. A top that runs with the specification's 5% on
every cell and net needs no exception for the block. A top that uses another derate must set 0.95
and 1.05 on the block's instances. Each model states the rule in its library comment.

The models leave out the exceptions between ``clk`` and ``pclk`` that are given with ``-to`` (the
crossing bounds of ``constraints/crossings.sdc``), so they hold arcs within one clock only.


View checks
~~~~~~~~~~~

The last step of ``make views`` runs every check, even after one has failed, and fails if any did.
``check.rpt`` collects their result lines. The figures below come from ``make views`` on the release
layout, which passed every check.

.. list-table:: View checks, release layout
   :header-rows: 1
   :widths: 28 72

   * - check
     - result
   * - LEF read back by the open timer
     - 155.736 by 108.540 um, 615 pins (613 signal bits, ``VDD``, ``VSS``) with the routed shapes,
       788 obstructions, the 34 supply straps above M7 covered, R0 the only orientation
   * - models read back
     - 1,182 arcs in each, on every pin except the 24 that the netlist leaves unread or ties low
       (``apb_pwdata[31:20]``, ``apb_prdata[31:20]``), area 16,903.6 um2, the FF model below the SS
       model in every table
   * - clock to output
     - 142.1 to 616.4 ps at SS, 78.4 to 319.1 ps at FF
   * - trial top
     - places the LEF and routes to 15 pins at both ends and the middle of its three pin rows with no
       routing fault
   * - GDS against LEF
     - 1,252,208 shapes on M1 to M9 inside the obstructions and pins, nothing but each pin's own
       metal in the open areas around the 613 signal pins
   * - SS model against the flat block
     - every port within 0.64 ps, limit 2 ps
   * - FF model against the flat block
     - every port within 0.30 ps, limit 2 ps
   * - flat SDC
     - exactly the slack of the committed constraints in the flow's timer, setup 31.746 ps
       (function) and 8.064 ps (shift) at SS, hold 8.144 ps in both at FF

The GDS check (``flow/views_gds.py``) reads the GDS and the LEF with KLayout and takes each routing
layer of the kit in turn. Every shape of the GDS on that layer must lie inside the LEF's obstructions
or on its pins, and the GDS must not reach beyond the LEF's outline. Each LEF pin must have metal
under it, and each pin label of the GDS must sit on the pin of its name. Inside the open area that
the LEF leaves around the pins, each piece of metal must touch exactly one pin and stay within that
pin's shapes. A layer that the LEF does not describe must have no shapes in the GDS.

We saw it fail on three bad inputs, made and checked by the commands below, where ``LAYOUT`` is the
layout command that ``tools/tools.mk`` names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - the abstract before the notches were cleared (the LEF writer of commit 39ff298)
     - 85 pieces of M4 and 440 of M5 outside the obstructions and pins. The own wire of 515 pins
       lay open beyond its pin shape, and 58 pieces of metal in the notches touched no pin
   * - the GDS with one M5 rectangle added beside ``tap_valid``
     - 2 failures, the rectangle outside the obstructions and pins, and foreign metal in the open
       area around ``tap_valid`` and 121 neighbouring pins
   * - the LEF with the M3 obstruction cut to the lower half of the die
     - 30,183 pieces of M3 outside the obstructions, exit 1

::

    mkdir -p build/views/bad
    git show 39ff298:flow/views_lef.tcl > build/views/bad/views_lef.tcl
    VIEWS_DIR=build/views/bad FLOW_DIR=build/views/flow THREADS=4 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        MAX_ROUTING_LAYER=M7 $LAYOUT build/views/bad/views_lef.tcl
    VIEWS_DIR=build/views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEW_LEF=build/views/bad/tmu.lef \
        klayout -zz -r flow/views_gds.py
    $PYTHON_EXE -c 'import pya; layout = pya.Layout(); layout.read("build/views/tmu.gds");
        layout.top_cell().shapes(layout.layer(50, 0)).insert(pya.DBox(137.040, 108.44, 137.064, 108.54));
        layout.write("build/views/bad/tmu_extra.gds")'
    VIEWS_DIR=build/views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEW_GDS=build/views/bad/tmu_extra.gds \
        klayout -zz -r flow/views_gds.py
    awk '/^    LAYER M3 ;/ {print; getline; sub(/108.54 ;/, "54.27 ;")} {print}' build/views/tmu.lef \
        > build/views/bad/tmu_trimmed.lef
    VIEWS_DIR=build/views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VIEW_LEF=build/views/bad/tmu_trimmed.lef \
        klayout -zz -r flow/views_gds.py

The model check builds a top that holds the model, with every pin of the block on a port of its own,
applies 5% on every cell and net, and times every port against the flat block from the netlist and
SPEF views at the same corner with the same constraints. Both sides give every data port a delay of
zero on each clock and every output 5 fF, leave out the clock uncertainty and make the paths between
``clk`` and ``pclk`` false. A port fails when its setup or hold slack on the model differs from the
flat block's by more than 2 ps. ``rst_n`` and ``presetn`` are left out, because inside the block they
are bound by their own exceptions, which the model does not keep. The table gives the largest
difference of model less flat slack per interface, in ps.

.. list-table:: Model against flat block, release layout
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - ports
     - count
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``req_*`` inputs
     - 103
     - -0.24
     - -0.01
     - -0.09
     - 0.00
   * - ``gnt_*`` inputs
     - 65
     - -0.18
     - 0.00
     - -0.08
     - 0.00
   * - ``fill_*`` inputs
     - 138
     - -0.01
     - 0.00
     - +0.01
     - 0.00
   * - ``apb_*`` inputs
     - 43
     - +0.01
     - 0.00
     - +0.01
     - 0.00
   * - ``tap_*`` outputs
     - 121
     - -0.57
     - -0.64
     - -0.30
     - -0.29
   * - ``res_*`` outputs
     - 65
     - -0.35
     - -0.48
     - -0.22
     - -0.21
   * - ``apb_*`` outputs
     - 34
     - -0.19
     - -0.18
     - -0.07
     - -0.05
   * - ready ports facing the other way
     - 5
     - -0.09
     - -0.41
     - -0.11
     - -0.19
   * - ``scan_*`` inputs
     - 18
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``scan_*`` outputs
     - 17
     - -0.32
     - -0.50
     - -0.20
     - -0.22

The check fails as it should when the rule is broken. With the top's derate set to 1.0 on the block,
as a top would do that took the model for fully derated, 456 port figures failed at each corner on an
earlier layout. The outputs read up to 31.4 ps more setup slack and 29.7 ps more hold slack than the
flat block at SS, which would hide hold misses at the top. We made that top from a copy of the
check::

    sed 's/^set_timing_derate -late -net_delay 1.05$/&\nset_timing_derate -early -cell_delay 1.0 [get_cells block]\nset_timing_derate -late -cell_delay 1.0 [get_cells block]/' \
        flow/views_timing.tcl > build/views/bad/views_timing_exempt.tcl
    VIEWS_DIR=build/views FLOW_DIR=build/views/flow THREADS=2 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        VIEW_CORNER=ss VIEW_LOAD=5 $LAYOUT build/views/bad/views_timing_exempt.tcl


What the view checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has no layout in the kit, so its eight instances are empty cells in the GDS and the GDS
  check cannot see their metal. Their pins and obstructions reach M4 and lie under the LEF's closed
  M1 to M4.
- The cut layers are not compared, because the abstract describes none.
- The notch check joins metal on one layer only. Metal of a pin's own net that reaches the notch
  through another layer counts as foreign, which is the safe side, and the LEF writer obstructs it.
- The models are compared with the flat block at one load (5 fF) and zero input slew. The other
  table points are not.
- The models leave out the exceptions between ``clk`` and ``pclk`` that are given with ``-to``, so
  paths between the clocks through the ports are not in them. The comparison makes those paths
  false on both sides.
- Timed by the open timer, the flat netlist of an earlier layout gave up to 14.5 ps other slack than
  the flow's timer on some ``gnt_*`` and ``fill_*`` inputs, 13 ps of it in one AO32 cell on the
  ``fill_valid`` path. The comparison runs both sides in the flow's timer, where the models match,
  and the cause of the difference is not known.
- The SRAM arcs in both models rest on its typical view and are estimates.
- ``tmu.odb`` is a plain copy of the final database and is not read back.
- The trial top routes R0 only, to 15 pins.


Rebuilding
----------

Every view comes from the committed files. From a clean checkout, ``make signoff`` runs the flow from
synthesis to the GDS, the whole sign-off of the final layout and the project's own checks (four-state
runs, scan shift, clock, threshold mix, stage slacks, floorplan check and the equivalence of the
routed netlist with the RTL), then the same for release 1.1 on the ECO layout, for release 2.0 on the
grade's layout, whose checks add the clock arrival against release 1.1 and its pin list, and for release 2.1 on
its own layout, whose checks add the clock arrival against release 1.1 and the descriptor reset check. ``make
views`` then builds and checks the views of the four layouts, into ``build/views``, ``build/views-1.1``,
``build/views-1g2`` and ``build/views-2.1``. ``make release`` does all of it, with the sign-off held to the release
bars, where nothing may be open. From a clean checkout of 89fcc8c at eight threads, ``make release`` took 122
minutes for the four layouts, most of it in the four sign-offs, while ``make signoff`` ran beside it.

The committed files stand in these folders.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - Verilog, one module per file
   * - ``eco/``
     - the release 1.1 patches to the RTL, bench and case generator, and the make rules of the change
   * - ``grade/``
     - the 1.2 GHz grade (release 2.0): the make rules of its copy, its design file generator and pin list
   * - ``power/``
     - release 2.1: the patches of its copy (SRAM and descriptor clock gates) and its make rules
   * - ``base/``
     - release 1.2: the make rules of its copy
   * - ``area/``
     - release 3.0: the modules put over its copy, its pin list and its make rules
   * - ``parity/``
     - release 4.0: its new module, the patches of its RTL and bench, the 256x34 SRAM's model, its pin list and
       make rules
   * - ``tb/``
     - the self-checking testbench and cell models for our own simulations
   * - ``model/``
     - the bit-exact reference model, the case generator, the store's model checks and the FIFO bound search
   * - ``tests/``
     - generated cases and the project's own benches (four-state, scan shift, reciprocal, descriptor reset)
   * - ``constraints/``
     - SDC by mode and clock
   * - ``flow/``
     - floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, settings by stage
   * - ``scripts/``, ``checks/``
     - the project's own measurements and checks
   * - ``tools/``
     - what names the team's tools, with their versions and which tool runs each step
   * - ``signoff/``
     - sign-off configuration, locked limits and open items
   * - ``doc/``
     - specification, interface, integration notes and the design review
   * - ``runs/``
     - the table of runs and a record of each run that decided something
