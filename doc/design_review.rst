Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan, and a second review of the plan followed. Each row is a case that broke
the plan, with the fix now in ``doc/specification.rst`` or ``doc/interface.rst``. A row stays open
until the test or run that covers it exists and passes. Testbench runs are named by their arguments
as in ``design.json``. Every bench run named here passed in the RTL bench run of ``signoff run
signoff/tmu.toml --only lock,design,bench`` at commit 2336761, and again in the whole sign-off of the
second pass in ``runs/first-route.rst`` (netlist of c8082fb). The layout rows rest on that second
pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Quads waited in a two-half buffer. A third quad arriving while both halves were busy lowered
       the registered ``req_ready`` one cycle late, the ten samples already in the first stages were
       lost, and even without loss throughput fell to 62%.
     - high
     - A 16-entry sample FIFO after the projection, quads framed by ``req_quad`` with a present bit
       per position, and ``req_ready`` held only by the tap stall.
     - ``test=workload,case=workload`` (throughput 100%, 24 cycles back to back),
       ``test=malformed,case=malformed``
     - closed
   * - R2
     - Sample 0 of a quad misses and samples 1 to 3 hit. A controller that grants hits first returns
       grants 1, 2, 3, 0, and the untagged results come out rotated.
     - medium
     - Grants in tap-request order became a rule for the controller.
     - ``test=workload,case=workload``, ``test=backpressure,case=seams,seed=2``,
       ``test=random,case=workload,seed=7``
     - closed
   * - R3
     - Positions 0 and 1 on +Z, 2 and 3 on -Y. Dropping cross-face pairs gave level 0 where the
       neighbouring quads take level 3, and a quad at a cube corner of a 1024 face read level 0 at
       LOD 6.
     - medium
     - Positions 1 and 2 are moved into position 0's face frame with the seam table before the
       differences. The LOD takes 6 cycles and the address pipeline 24.
     - ``test=seams,case=seams``
     - closed
   * - R4
     - At the 1x1 level a grant needs three read slots. A second grant already taken by the
       registered ``gnt_ready`` waited two slots and replayed twice itself, 14 cycles against 13.
     - medium
     - The conflict count comes from ``gnt_slot`` at the pin and ``gnt_ready`` stays low for the
       replay slots, so the worst case is 12.
     - ``test=sizes,case=sizes``
     - closed
   * - R5
     - A 6 ns ``rst_n`` pulse between two ``pclk`` edges of an APB write reset the core half of the
       handshake only. The acknowledge never came, and ``apb_pready`` stayed low until ``presetn``.
     - high
     - The descriptor table and the core half of the handshake take only the APB reset.
     - ``test=reset_core,case=seams,seed=3``, ``test=apb,case=midstream``
     - closed
   * - R6
     - Descriptor 3 changed from size 64 to 1024 between samples 0 and 1 of a quad near the +Z
       centre. The x difference became 481 texels and the quad took level 9 instead of 0. A quad
       with mixed ``req_desc`` was always wrong.
     - medium
     - A quad uses its first request's entry, read once, for projection, bias, clamp and
       ``tap_desc``.
     - ``test=apb,case=midstream`` (writes in mid-stream), ``test=malformed,case=malformed`` (mixed
       ``req_desc``)
     - closed
   * - R7
     - A core reset alone cleared all sixteen descriptors with no sign on APB, and erased a write
       that had just completed.
     - medium
     - As R5. The descriptors belong to the APB reset.
     - ``test=reset_core,case=seams,seed=3`` (reads back every entry)
     - closed
   * - R8
     - An ICGx1 drives about eight flops within the 60 ps clock slew limit, gated branches with
       their own trunks left 84 ps of skew against 80, and 280 um of trunk from the southeast pin
       gave 310 to 390 ps of insertion against 350.
     - high
     - One tree built and balanced from the pin through sized clock gates, upper levels on M5 to
       M7, each SRAM clock pin on a buffer fed from the register tree, and the trunk's share held
       to about 110 ps.
     - ``make check-clock`` on the final layout of the second pass in ``runs/first-route.rst``
       (insertion 264.9 ps, skew 64.7 ps and trunk 102.0 ps at the slow corner), and the sign-off
       clock checks of that pass (16 of 16, port registers within 10.6 ps of the mean)
     - closed
   * - R9
     - With the SRAM row across the north edge, the band below it was about 13.5 by 95 um (1,300 um2)
       for the filter, crossbar and result FIFO, which need about 3,200 um2 at 54%.
     - medium
     - The SRAM row stands on the east part of the north edge, the filter and result FIFO in the
       northwest block, and the regions are sized from the first synthesis.
     - ``runs/first-placement.rst`` (cell area and fill per region, cells kept in their regions,
       layout picture), and at the frozen outline ``make check-floorplan`` on the routed database
       of the second pass in ``runs/first-route.rst`` (19 of 19) with the sign-off placement check
     - closed
   * - R10
     - The cell and area budget left out the scan swap (25% more area per flop) and about 2,600
       hold, scan-enable and clock buffers. At the upper estimate that is about 50,700 cells and 57%
       starting utilization, and the SRAMs take 2,809 um2, not 2,750.
     - medium
     - The outline is sized from the scan-swapped netlist plus these additions at the LEF area.
     - ``runs/first-placement.rst`` (cells by unit), and the second pass in
       ``runs/first-route.rst``: 32,095 cells after synthesis, starting utilization 54.1% at the
       frozen outline, 57.2% at the final layout by ``make check-vt``
     - closed
   * - S1
     - A small reflective object puts position 0 at the centre of +X and positions 1 and 2 at the
       centre of -X, on a 1024 face. Opposite pairs counted as no difference, so N = 0 and the quad
       took level 0, where a distance of at least one face width needs level 10.
     - medium
     - An opposite pair counts as one face width, ``Q = S^2``, before bias and clamp. Only an absent
       position gives no difference.
     - ``test=special,case=special``, ``test=workload,case=workload`` and ``test=sizes,case=sizes``,
       whose streams hold quads with an opposite pair
     - closed
   * - S2
     - ``rst_n`` falls 300 ps before a ``clk`` edge. The synchronizer's output, cleared at once,
       reaches control registers around that edge, so ready flops and SRAM write enables could load
       a mix of reset and data or go metastable, and timing analysis checks none of it.
     - high
     - Each synchronizer has three cleared stages and two plain ones, so its output changes only
       after an edge, in both directions, and all its users take it synchronously.
     - ``test=reset_core,case=seams,seed=3``, ``test=reset_apb,case=seams,seed=4`` (assertion at
       several phases, exact cycles), and the sign-off crossing check of the second pass in
       ``runs/first-route.rst``, which verified both pins and the descriptor reset as reset
       crossings into the cleared stages only (10 of 10)
     - closed
   * - S3
     - The last fill of line 5 is accepted in cycle 10 and ``rst_n`` is asserted in cycle 11, before
       the write. A controller that keeps its tags then lets later grants read stale texels, and
       grants for samples sent before the reset give results that the front end pairs with new
       requests.
     - high
     - A new interface rule resets the controller with ``rst_n``, so that it invalidates all lines
       and drops its pending samples and grants, and the front end discards its outstanding requests.
     - ``test=reset_core,case=seams,seed=3`` (models obey the rule, all results after the reset
       checked)
     - closed
   * - S4
     - The result FIFO is full and grant G for line 5 waits on ``gnt_ready``. The controller's next
       miss replaces line 5, and the fill, which needs no result entry, is accepted and written
       first. G then reads the new line.
     - medium
     - A new rule for the controller offers a fill that replaces a line only after every grant that
       reads the old texels was accepted in an earlier cycle.
     - ``test=store_order,case=filter,seed=5`` (directed fill and grant orders),
       ``test=backpressure,case=seams,seed=2`` (result FIFO full), and the protocol model's variants
       1 and 2
     - closed
   * - S5
     - ``presetn`` is low for 0.6 ns just after the APB side raised a write request. The core half,
       reset by its own synchronizer, left reset while the ``pclk`` request flop was still high and
       wrote the old value again after the table had been cleared.
     - medium
     - The core half takes its reset from the ``pclk`` side's synchronized reset, through a ``clk``
       synchronizer, so it stays in reset until the request flop is clear.
     - ``test=reset_apb,case=seams,seed=4`` (short pulses at several phases of a pending write, then
       the entries read back)
     - closed

R8, R9, R10 and S2 were closed on the second routed pass, at the outline frozen with the RTL. The
clock meets both limits at every corner, but its skew at the slow corner is above the 50 ps we aimed
at, which leaves 15.3 ps of the 80 ps limit rather than 30 ps. The regions bind only the first
placement, and R9 is judged by that placement and by the floorplan check at the frozen outline. For
S2 the crossing check verifies the structure of the reset paths in function mode. Pulse widths are
left to the bench runs, and the scan shift mode's reset entry is listed with its reason and not
verified.

The whole sign-off of that pass failed on one item, which none of these rows covers. Ten scan outputs
met logic with no buffer between. The flow now buffers every output port, and the third pass passed
the slack and electrical checks with it. A later whole run stopped on a configuration error before
any check and gave no figures. A whole sign-off then passed on the layout of commit bbe6dbc, with
the RTL of c8082fb. The RTL changed after it (below), and the whole sign-off of the changed layout,
at commit 8b2b7b1, passed too (``runs/signoff-pass.rst``).

One case was found after the review, by a bench scenario written while we studied a surviving
mutant of the APB slave's start logic. It changed the RTL after the freeze. Its bench scenario is
part of the reset_apb run since 8b2b7b1, fails at 19 of 28 pulse positions on the old slave and
passes on the new one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - With a descriptor write pending, a ``presetn`` pulse shorter than the slave's reset latency
       resets the master, which starts a new transfer while the old handshake is still out. The old
       acknowledge completed it, and an error transfer to 0x44 ended with ``apb_pslverr`` low.
     - medium
     - Commit 7096a41. An owner flag per handshake falls when the master drops ``apb_psel`` or
       starts a new setup phase, and only the owner is answered.
     - ``test=reset_apb,case=seams,seed=4``
     - closed

Release 1.1 changes the design as a metal-only ECO on the release 1.0 layout (see the specification,
section "Release 1.1: descriptor rule"), and the change was reviewed in the same way. Each case below
has its test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The 1.0 bench writes descriptors that the rule refuses (entry 1 of ``special`` has
       ``log2_size`` 15, and the ``apb`` and reset runs write random words), so it fails on the
       patched RTL before any new check is added.
     - high
     - The patched bench predicts the refusal from the rule in its APB write task, the runs that
       wrote random words write words the rule takes, and ``special`` is generated from entries that
       pass the rule.
     - The 1.0 bench on the patched RTL failed ``special``, ``apb``, ``reset_core`` and
       ``reset_apb`` ("APB write to entry 1 completed with pslverr"). The patched bench passes all
       twelve runs in ``make ci`` (step function-1.1) and in the release 1.1 sign-off.
     - closed
   * - E2
     - A refused write behind an abandoned transfer's handshake, or during the slave's reset, waits
       as an unmapped transfer does, so "no wait state" holds only when the slave is idle.
     - medium
     - The interface states the rule so: no wait state with the slave idle, taken after the handshake
       ends or at ``pclk`` edge 6 after ``presetn`` rises otherwise.
     - ``test=reset_apb,case=seams,seed=4`` (a refused write behind the abandoned handshake at 28
       pulse positions, timed as the error transfer there, and one in the first cycle after four
       long resets)
     - closed
   * - E3
     - The spare gates and their tie nets are dont_touch, so reconnecting their inputs fails unless
       the flag is cleared on those instances and nets first.
     - medium
     - The ECO stage clears dont_touch only on the spare gates it uses and on their clusters' tie
       nets, reconnects them and sets the flag again, and prints that it does.
     - ``flow/metal_eco.tcl`` (its report lists the instances and nets), and the release 1.1
       sign-off
     - closed
   * - E4
     - A spare list copied from the place stage counts used spares as free, and the next ECO would
       take one that is already in use.
     - medium
     - The release 1.1 spare list is written from the ECO's own database, and a spare counts as free
       only when every input is on its cluster's tie net and its output has no load.
     - ``make eco-spare-list`` (``doc/spare_cells_1_1.csv``), which fails on the place stage's
       database because it counts the 14 spares that the change took as free
     - closed
   * - E5
     - The database that was signed off is the final one, after repair and fill. An ECO or a
       ``[frozen]`` table that starts from the routing stage's database fails base layers on every
       filler and repair cell, and is not metal-only against the placed copies.
     - high
     - The ECO starts from the release 1.0 final database, and the ``[frozen]`` table's start is the
       release 1.0 final DEF.
     - the release 1.1 sign-off's frozen check (``runs/release-1.1.rst``)
     - closed

The 1.2 GHz grade (release 2.0, specification section "The 1.2 GHz grade") is a third layout of release
1.1's function with ``clk`` at 833 ps. Its plan came with five review cases of its own. Each has its
test or run below; the runs are recorded in ``runs/grade-first-placement.rst``,
``runs/grade-power-grid.rst``, ``runs/grade-closure.rst`` and ``runs/release-2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The release 1.1 sign-off reads the patched copy's design file, and the release 1.1 rules
       apply every patch in ``eco/``. Setting that file to 0.833 ns fails release 1.1's bench period
       and ``sdc`` check, and a grade patch in ``eco/`` breaks release 1.1's metal-only proofs.
     - high
     - The grade has its own copy in ``build/grade/source``, made as the release 1.1 copy is and
       then patched from ``grade/`` (which holds no patch), its own design file at 0.833 ns, its own
       settings (``flow/config_1g2.mk``) and its own build folder. The release 1.1 copy keeps 1.0 ns.
     - The release 1.0 and 1.1 layouts rebuild equal in DEF and GDS to their release runs
       (``make release-1.0-compare``, ``make release-1.1-compare``), and both sign off with the
       grade's files in place (``runs/release-2.0.rst``)
     - closed
   * - G2
     - At 1.2 GHz the block draws about 11% more, so the chip grid's 1.40% becomes about 1.55% and
       the block's own drop about 1.77%: over 3% together.
     - high
     - The block's own drop is held to 1.45% per rail. M5 pairs over the SRAMs at half the release
       pitch, under the unchanged M9 straps, cut the drop from 1.76% to 1.35%.
     - Sign-off's IR check of the grade against 1.45% (``runs/grade-power-grid.rst``,
       ``runs/release-2.0.rst``)
     - closed
   * - G3
     - Port budgets count from the block's own mean clock arrival. A grade tree 9 ps later on
       ``pclk`` at FF takes ``apb_pwdata[8]``'s +8.0 ps hold negative at the chip, and one 20 ps later
       on ``clk`` at SS takes 20 ps from every ``tap_*`` output.
     - high
     - The mean arrival of ``clk`` and ``pclk`` at the port registers, at SS and FF, must stay within
       10 ps of release 1.1's. The grade's tree arrived 11 to 14 ps early on ``clk`` at SS, and a
       BUFx2 ahead of the tree's root brings it within 6 ps.
     - ``make check-arrival``, run by ``make signoff-1g2`` (``runs/grade-closure.rst``, section
       "Clock arrival against release 1.1"), seen failing on the layout without the root delay
     - closed
   * - G4
     - With 167 ps less period every address-pipeline stage is negative, so skew or moved logic only
       shifts the miss.
     - high
     - Synthesis at 833 ps with LVT as the base threshold and SLVT on the worst cones, repair of the
       control stages, and the shift-mode repair after the tree. No useful skew, floorplan change or
       RTL change was needed: no stage is negative once the tree is built.
     - ``make check-stages`` on the first placement and on the final database, and the grade's
       sign-off (``runs/grade-first-placement.rst``, ``runs/grade-closure.rst``)
     - closed
   * - G5
     - Face select drops to about -2 ps and fails the stage check.
     - medium
     - Repaired with the control stages. With LVT as the base it needed no repair of its own: it
       keeps more than 50 ps at placement and on the final database.
     - ``make check-stages``: face select +81.4 ps at placement and +51.1 ps on the final database
       of the grade
     - closed


The first review also worked through and found sound the stage sums of both pipelines, the tap skid
under any ``tap_ready`` pattern, the four banks of a sample on one face, fill words at the read
addresses, store accesses in acceptance order, result credits, ``presetn`` alone in mid-handshake,
scan shift and capture, the full-scale blend, the stage timing of the arithmetic and of the SRAM and
crossbar path, the port paths, the pins per edge, the IR drop and the SLVT plan.


Release 2.1 (specification section "Release 2.1: power recovery of the 1.2 GHz grade") is the grade with a clock
gate in front of each SRAM, against a power ceiling. Its plan came with four review cases of its own. Each has its
test or run below; the runs are recorded in ``runs/power-first-tree.rst``, ``runs/power-split.rst`` and
``runs/release-2.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The shared tree step takes each SRAM's clock pin off the clock and hangs the SRAM on the
       ungated tree. With a gate in front, the gate would drive nothing, so the proofs fail or the
       power stays near 57 mW. Without the step, a small gate drives 45 um of wire and the 25 fF
       pin, about 270 ps of transition at SS against the 60 ps clock-pin limit.
     - high
     - Behind ``SRAM_CLOCK_GATES`` (off by default) the placement holds each gate at its pin
       channel's mouth, and the tree step takes the gate's clock pin off the clock, keeps the
       channel buffer between gate and SRAM, and hangs the gate on the tree. The released layouts
       build as before.
     - The clock check counts 8 SRAMs behind clock gates, the placed netlist's proof in CI
       (``ci-equiv-2.1``), sign-off's ``equiv``, ``rtl`` and ``electrical`` checks, and release
       1.0, 1.1 and 2.0 rebuilt equal in DEF and GDS. The step stops on a database without gates
     - closed
   * - P2
     - A fourth layout in CI the way the grade was added takes it from 19 to about 34 minutes.
     - high
     - CI runs release 2.1's bench, coverage, mutants, flow through placement, proof, early
       sign-off and floorplan check. Release 2.0 keeps its bench in CI, and its flow and proof run in
       ``make signoff`` only. Two steps run side by side.
     - ``.ci/run`` on a clean checkout of 89fcc8c with an empty HOME: 12 passed, 0 failed, in
       11 min 47 s (``runs/release-2.1.rst``)
     - closed
   * - P3
     - A gate ahead of the SRAMs' feed, or an aim at the registers' mean, clocks the SRAMs 20 to
       25 ps later than release 2.0's, and their 336 input pins need 12 to 15 ps more hold delay
       at FF.
     - medium
     - The tree step keeps release 2.0's lead of 20 ps on the registers' mean, with the gate's
       delay in the sum.
     - Hold buffers on SRAM inputs, ``make hold-buffers``: 75 on release 2.1's final layout
       against release 2.0's 112 (``runs/power-first-tree.rst``, ``runs/release-2.1.rst``)
     - closed
   * - P4
     - A new netlist placed afresh can move the ``clk`` arrival by 5 ps either way, and the root
       delay comes in coarse steps, so release 2.1 can fail the 10 ps arrival check.
     - medium
     - The arrival check was run at the first tree. The tree on release 2.1's placement arrived
       14 ps later than the grade's, so release 2.1 has no root delay.
     - ``make check-arrival`` at the first tree (``runs/power-first-tree.rst``) and on the final
       layout in ``make signoff-2.1``
     - closed

The review of release 2.1 also worked through and found sound the power split and the estimate with the gates,
the enable's timing (the gate latches the register that is ``ce_in`` at the next edge, so the SRAM gets an edge
exactly when ``ce_in`` is high, fills and replays included), reset and start-up, scan shift and capture with the
test enable on ``scan_en``, the unchanged chains, the texel store's setup slack for a later SRAM clock, and lower
current only lowering the IR drop.

Release 1.2 (specification section "Release 1.2: power recovery of the 1.0 GHz part") is release 1.1's function with
release 2.1's clock gates at 1.0 GHz, against a power ceiling of 40.0 mW and release 1.1's own IR drop of 1.60%. Its
plan came with four review cases. Each has its test or run below; the runs are recorded in
``runs/base-first-tree.rst``, ``runs/base-power-split.rst`` and ``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - ``make signoff`` rebuilds releases 1.0, 1.1 and 2.0 from their commits, but not release 2.1.
       Release 1.2 is the first other layout to run the ``power/`` patches and the gated branches of
       the placement and tree steps, so an edit there could change release 2.1's layout while releases
       1.0 to 2.0 rebuild byte for byte, and release 2.1 could still pass its own sign-off.
     - high
     - ``make signoff-2.1`` rebuilds release 2.1's commit 89fcc8c and compares DEF and GDS
       (``release-2.1-compare``), landed in b691ca2 before any change for release 1.2. The ``power/``
       patches stay as released, and release 1.2's files stand in ``base/`` and
       ``flow/config_1_2.mk``.
     - ``release-2.1-compare``: "release 2.1 (89fcc8c) rebuilt: DEF and GDS equal to this
       checkout's", at b691ca2 and in ``make signoff`` and ``make release``
     - closed
   * - B2
     - At the tree stage the arrival check reads placement estimates, 20 to 30 ps later than a routed
       extraction, so a release 1.2 tree on target would appear to fail against release 1.1's routed
       layout and be pushed the wrong way.
     - medium
     - The first tree is compared with release 1.0's tree database read the same way, and the final
       layout with release 1.1's routed layout.
     - ``make check-arrival`` at the first tree against ``build/flow/cts.odb``: within 2.3 ps at SS
       and 0.3 ps at FF, so no root delay (``runs/base-first-tree.rst``); on the final layout against
       release 1.1 in ``make signoff-1.2``: -0.9 / -0.6 ps at SS
     - closed
   * - B3
     - CI with only release 1.2's flow steps never runs its bench, and its copy's design file
       differs from release 2.1's. A copy rule that pointed the design file at the release 1.0 bench
       would fail only in ``make signoff``.
     - medium
     - CI runs the lock, design and bench checks on release 1.2's copy (``ci-function-1.2``), beside
       its flow through placement, proof, early sign-off and floorplan check. Coverage and mutants of
       the shared RTL stay with release 2.1's step.
     - ``.ci/run`` on a clean checkout of 861e99d with an empty HOME: 17 passed, 0 failed, exit status
       0, in 13 min 21 s (``runs/release-1.2.rst``)
     - closed
   * - B4
     - With a fifth layout, ``make release`` takes about 155 to 170 minutes and ``make signoff``
       about 140 to 150. Run late, or twice after a failure, they end past the session.
     - medium
     - Release 1.2 was closed with ``make signoff-1.2`` alone, and CI, ``make signoff`` and ``make
       release`` ran once from the same commit, 861e99d, the two long runs side by side.
     - ``make signoff`` in 178 minutes and ``make release`` in 179, both with exit status 0
       (``runs/release-1.2.rst``)
     - closed

Release 3.0 (specification section "Release 3.0: area recovery of the 1.0 GHz part") is release 1.2's function in a
smaller outline for the next chip, with the blend in row form, the sample FIFO as a ring of nine, the quad LOD's
pairs one per cycle and a ceiling of 16,000 um2 on the die. Its plan came with five review cases, all high. The
RTL and its outline were frozen at commit 591b943, and the rows below give what covers each case up to that
freeze and, for A1, A4 and A5, since. ``make signoff-3.0`` passed on the layout built from the inputs of 5417a42.
These commits, and the others that the rows name for release 3.0 (462f42d, eca415f, 407492a), were made on an
earlier machine that was replaced before they were kept, so they are not in this repository's history. Their files,
as they stood at the last of them, were committed again as d68cbf8 to 3776ad4, and the release run from a clean
checkout of 3776ad4 passed for all six layouts (run record "Release 3.0, area recovery of the 1.0 GHz part").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - The floorplan script sizes the core from the scan-swapped netlist and fixed allowances, so only netlist
       area moves the outline, and a die of 16,000 um2 needs at least about 470 um2 off release 1.2's netlist.
       The three planned changes gave about 520 um2, so the blend alone decided the ceiling. Kept in five
       stages, its column stage (17-bit subtraction, 8 x 17 product, add of ``256*r0``) was about eight cells
       deeper than release 1.2's worst stage, roughly 240 ps short.
     - high
     - The estimate counts netlist area only. The blend's stage cut was settled at synthesis: stage 3 forms
       r1 - r0 as a row of the texel differences, ``fx`` is registered once per row unit and ``fy`` once per
       channel, and the blend keeps five stages. Four more items came from the area table, and the RTL was
       frozen once the netlist was well over 470 um2 smaller.
     - ``make area-synth`` at 591b943: 6,473.8 um2 against 7,616.9 (1,143.1 less, 575.3 without the blend),
       24,583 cells against 31,692, 5,745 registers against 7,510, worst slack -31.6 ps against -43.8 ps on
       the same request-port path, none of the 20 worst paths in a replaced module. ``make area-pin-list`` at
       591b943: cells 4,140.1 um2 after the scan swap (5,736 flops), macros 2,809.0 um2, allowances 191.1 um2,
       core 138.888 x 96.120 um (aspect 1.445), die 143.208 x 100.440 um = 14,383.8 um2, 1,527 taps,
       starting utilization 53.8%. ``make signoff-3.0`` on the routed layout of 5417a42's inputs: SIGNOFF
       PASS with 29 checks passed, die 14,383.8 um2 (goal at most 16,000), setup +43.1 ps in func and +20.3 ps
       in shift at SS, hold +8.7 ps at FF, 37.59 mW, and the blend's stage at +34.8 ps in ``make
       check-stages``. The release run gave the same layout and SIGNOFF PASS with 30 at the release bars, the
       die goal judged.
     - closed
   * - A2
     - Release 1.2 registers 640 partial-product and 160 sum bits that have no partner among the row form's
       registers, so a register-matching equivalence check has no compare points inside those stages. The
       flattened comparison, 48 input bits per channel, is a multiplier restructuring that a SAT-based check
       rarely closes and simulation cannot exhaust, so under "kept only with its proof" the blend would be
       dropped and A1 would follow.
     - high
     - Proof in pieces: the row, column and rounding units over every input, stages 1 and 2 equal to release
       1.2's by the equivalence checker, the integer identity written once in the specification, and the
       whole filter beside release 1.2's as regression.
     - ``make blend`` at 462f42d: row unit 2^27 and 2^24 cases, column unit 2^26, rounding 2^24, no
       mismatch; stages 1 and 2 proved equivalent; 20 million cycles beside release 1.2's filter without a
       mismatch. Run again in CI and in ``make signoff-3.0``.
     - closed
   * - A3
     - With whole quads back to back the (2, 0) pair's squares exist only three cycles after the close, so
       "kept until the quad closes" keeps nothing. Held to the level stage instead, with positions 0, 1, 0, 1
       the next quad's x squares overwrite the register one edge before the level stage reads it, and a pair
       without its position 0 (0, 1, 1, 2, 3, or a lone 0) must leave no value behind.
     - high
     - One pair pipeline, started only after the quad's position 0. In place of the planned square registers
       the quad keeps one held key, the larger of its pair keys, which the log stage takes and clears on the
       edge where a next quad's first key can land. The module is compared with release 1.2's cycle by cycle
       over every order and stall, and the block in lockstep on the four orders with ``tap_ready`` low on each
       cycle from a quad's close to its level.
     - ``make lod-compare`` and ``make lod-pair`` at eca415f: own cases, every order to depth 9, every order
       with stalls to depth 8 and 20 million random cycles, no mismatch. ``make check-lockstep`` at 591b943:
       2,880 quad cases and release 1.2's twelve bench runs, every output equal. Both in CI.
     - closed
   * - A4
     - Release 1.2's settings set ``CORE_WIDTH`` 151.416 and ``CORE_HEIGHT`` 104.220, which the floorplan
       script keeps, so the die stays 16,903.6 um2 and every change is judged on the old outline. With no pin
       list the placer reorders the pins, as it did on 329 places in the grade's first layouts, and a uniform
       rescale of release 1.1's positions pushes the grant and fill group about 0.8 um past the SRAM row.
     - high
     - ``flow/config_3_0.mk`` cleared the frozen core until the freeze and now holds release 3.0's own. The
       committed pin list ``area/pins_3_0.txt``, derived from release 1.1's by ``area/pin_list.py``, keeps
       each edge's order, layers and shapes and respaces each group inside its own region, with the grant and
       fill group over the row.
     - ``make area-pin-list`` at 591b943: outline sized from the netlist, committed list equal to the one
       written for it and passing the script's checks of edge, track, region, order, layer, shape and
       spacing. The floorplan check on the placed design runs in CI. The list was written again at 5417a42
       for the SRAM row 0.486 um further east, and ``make area-pin-list`` passed in ``make signoff-3.0``, whose
       frozen check against release 1.2's final layout passed ports and pin order with 0 changes. The LEF pin
       check of ``make views-3.0`` passed on the layout of 407492a (615 pins of release 1.1's LEF, same order
       along each edge: west 170, south 116, north 327), and passed again on the final layout's views in the
       release run.
     - closed
   * - A5
     - ``make release`` took 91, 122 and 179 minutes with three, four and five layouts, and ``make signoff``
       178 beside it. A sixth layout and a fifth compare add 30 to 75 minutes each, so the pair needs about
       four hours after CI. With no start deadline the runs end past the eighth hour of a session, and a
       failed compare cannot be repeated.
     - high
     - Release 3.0 closes with ``make signoff-3.0`` and CI. Then ``make release``, which runs every sign-off,
       own check and compare of ``make signoff`` at the release bars, runs once from a clean checkout beside
       the project, with the lock compared, started no later than hour 3.5 of a session, in place of the pair.
     - ``make release`` from a clean checkout of 3776ad4 beside the project, started five minutes into the
       session: SIGNOFF PASS at the release bars for the six layouts (29, 30, 30, 30, 30, 30, lock compared),
       own checks, proofs, compares and views passing, exit status 0 in 109 min; ``.ci/run`` 23 of 23
       (``runs/release-3.0.rst``, section "Release run")
     - closed

Two smaller cases were taken into the plan. Release 1.2's sample FIFO writes all 16 slots in turn, so the change
is a ring whose pointers wrap at nine, not the removal of unwritten entries. Release 3.0's RTL is its own, so CI
runs coverage and mutants on its copy (``ci-function-3.0``). The review also worked through and found sound the
row form's exactness in integers and its unchanged rounding, the register counts of the blend and the FIFO, the
FIFO bound's model against the RTL's framing and stall, at most one LOD pair per cycle in every framing, the pins
per edge, the SRAM row, the tap strip and the northwest block in the smaller outline, and insertion, skew, IR drop
at the same strap pitch and power, which fewer flops only lower.

Release 4.0 (specification section "Release 4.0: texel parity for the data-centre chip") is release 3.0 with two
parity bits in every texel word, eight 256x34 SRAMs, an error log on APB and the interrupt ``irq_parity``, in an
outline of its own. Its plan came with six review cases. The rows give what covers each, from the runs of
``make signoff-4.0`` and the own checks on the layout of the RTL frozen at a46f826 (run record "Release 4.0").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Release 3.0 signed off at 1.54% on ``VSS`` against 1.60%, with its worst point in the top rows 7.7 um
       west of the SRAM row, where the plan put the parity cells, while the longer row narrows the block west of
       it. The cells feeding that point would have had to draw over 3.8 mW for the drop to stay under the limit.
     - high
     - M5 strap pairs through the cell rows beside both ends of the row, found from the macros' positions, and
       M8 pairs under the row and along the top edge, where the core's M5 straps stop short; the check and log
       in a band under the row; the flow's own grid analysis at the first placement held to 1.50% per rail.
     - ``make parity-ir`` at the first placement: 0.97% on ``VDD`` and 1.33% on ``VSS`` (release 3.0's grid and
       placement: 1.64% and 1.87%, which the check fails). Sign-off on the routed layout: 0.88% and 0.97%, and
       0.77% and 0.85% at release 3.0's worst point (1.51% and 1.54% there in release 3.0).
     - closed
   * - D2
     - Registers at 0x40 and 0x44 would answer through the handshake where the locked bench expects an error
       with no wait state, and a random write could arm an injection, so the locked bench and the lockstep
       would fail on a correct design.
     - high
     - The registers sit at 0x60 to 0x68, which the locked bench never touches. Every other address keeps
       release 3.0's answer.
     - ``make parity-locked-bench``: release 3.0's bench, unchanged, passes its twelve runs on release 4.0's RTL
       under sign-off's bench check (fails on a copy decoding at 0x40). ``make check-lockstep-4.0``: every port
       but ``irq_parity`` equal to release 3.0's on the locked bench's runs, the lockstep's own cases and the own
       bench's runs. Both in ``make signoff-4.0`` and CI.
     - closed
   * - D3
     - One upset read by neighbouring samples sets error at the first tap and overflow at the next, so
       overflow would be set after almost every single upset.
     - high
     - Overflow is set only by a tap in error whose slot differs from the logged location, and by an
       acknowledge that leaves the count above 0.
     - The own bench's case of one word read again and again (no overflow) against a second upset (overflow);
       the shared-slot bench on release 4.0's RTL (260 taps of one refilled block); ``make parity-model``.
     - closed
   * - D4
     - A write-1-to-clear that lands about 50 core cycles after the driver's read erases a tap in error logged
       in between, which may never be reported again.
     - high
     - The write acknowledges a count: its bits [31:16] are subtracted, and error, overflow and location clear
       only when the count reaches 0, otherwise overflow is set and the interrupt stays.
     - The own bench's cases of a tap in error between the read and the acknowledge and of an acknowledge in
       the edge of a tap in error; ``make parity-model`` (acknowledges leaving the count above 0 in every run).
     - closed
   * - D5
     - "The next fill to be written" names the fill accepted at L - 1, whose data are registered at L, while the
       logic injects the one after it. A read-modify-write of ``PAR_CONTROL`` would re-arm an injection, and a
       plain write of the enable would cancel a pending one.
     - medium
     - Inject applies to the first fill whose write data are registered after L. Bit 1 arms on a 1, ignores a
       0 and reads 0, with a read-only pending bit.
     - The own bench's fills at L - 1, L and L + 1 on every bank and half, and its read-modify-write with an
       injection pending (first draw's mutant 5 caught by it); ``make parity-model``.
     - closed
   * - D6
     - The interrupt's output flop takes the synchronized APB reset, so it falls only at ``pclk`` edge 3 after
       ``presetn`` falls, and the flag passes two synchronizer stages and the flop, so it rises at the third
       edge, not the second.
     - medium
     - The specification gives the rise at the third ``pclk`` edge after the core's flag in simulation, one
       later in silicon, and low from edge 3 after ``presetn`` falls.
     - The own bench's checks of both edges; ``make parity-model``, which replays ``irq_parity`` against the
       flag at every ``pclk`` edge.
     - closed

The review also found sound the die estimate, the SRAM row of 98.9 um, the pins on the north and south edges, the
generation and check off the SRAM's read path, the power estimate and the bench's controller model, which never
grants a word that was not filled. The SRAMs' clock and the hold buffers on their inputs, which the plan also named,
are in the run record: the 244 buffers on the SRAM inputs (release 3.0: 237) are set by the SRAM's 50 ps hold
against write-data registers clocked with it, and the trials that moved them are written there.
