ECO 1 plan: COUNTER_CLEAR
=========================

Release 1.1 is frozen. This plan adds one write-only register by a
functional ECO on control's routed database, so that the layout of every
other cell, of both slices and of the top stays as it is. The register's
behaviour is specified in Interface specification, "Registers" and "Where
requests meet" (the rows marked ECO 1). Release 1.2 is release 1.1 with
this ECO.

From release 1.4 on, COUNTER_CLEAR is part of rtl/, the bench and the
model, and control is laid out from them. The ECO's patches, flow,
configurations and check cases are kept in eco/eco1/, where no make target,
CI step or sign-off run reads them. They run at the commit that the README
names for ECO 1, in which the patches stand where they stand here and
every other file at its path below eco/eco1/ (eco/eco1/flow/eco1.mk is
flow/eco1.mk there).

Function
--------

A write to 0x0038 with bit 0 set clears the ten statistics counters
(GOOD_PACKETS to BLOCKS_RETIRED). A write with bit 0 clear does nothing, and
a read returns zero, as a read of an unused address does today. No port, no
other register and no datapath behaviour changes.

RTL change
----------

Only ``wfec_ctrl_regs`` (instance ``u_regs`` of ``wfec_ctrl``) changes, by
the patch eco/eco1/rtl.patch:

- ``write_clear = access_valid && access_write && access_addr == 0x0038 &&
  access_data[0]``, decoded from the access registers that every register
  access already passes through in control, in the ``clk`` domain. The
  register port's crossing from ``reg_clk`` stays as it is, so the clear
  adds no crossing and no register.
- Each counter's synchronous clear becomes ``!rst_n || write_clear``, so a
  clear replaces the events that the counter would add at that edge.
- Both counter clock gates (``u_traffic_gate``, ``u_event_gate``) open on
  ``write_clear`` as well as on their events and on reset. Without that a
  counter whose kind had no event in the clear's cycle would keep its
  value.
- The read mux is unchanged: 0x0038 falls to its default of zero. A write
  answers zero as every write does.

No flop is added, removed or renamed, so the scan chains, the clock tree's
sinks and the register count (2,319) stay. The changed next-state
functions are those of the 320 counter flops and the enables of the two
clock gates: an equivalence run of the patched RTL against release 1.1's
netlist finds exactly these 322 points different.

Model and bench
---------------

eco/eco1/model.patch adds the clear to the reference model's register
file. The top-level bench sees the design only at its pins, and the clear
lands 4 to 6 ``clk`` cycles after the ``reg_clk`` edge that samples
``reg_req`` high, with the reg_clk phase, so the bench cannot place a clear
at the same edge as a counted event nor predict that edge's outcome. The
checks are therefore split:

- eco/eco1/bench.patch changes the top-level bench. 0x0038 leaves the list
  of unused addresses (whose check writes all ones there) and gets its own
  checks: it reads zero, and a write with bit 0 clear changes nothing. With
  every counter nonzero, writes with bit 0 set to nearby addresses (0x0030,
  0x0034, 0x0039, 0x003A, 0x003C, 0x0078, 0x00B8, 0x8038) must clear
  nothing. The ``registers`` run clears with nothing in flight (exact
  check of every counter against the model), in mid-traffic (each counter
  within the window of Interface specification, "Where requests meet"),
  and right after each reset. The patched bench must fail on the unpatched
  RTL.
- eco/eco1/tests/unit/eco1_regs checks ``wfec_ctrl_regs`` alone, cycle by
  cycle against its own reference, with clears at the same edge as events
  of every counter, with test_mode, and after reset. It must fail on the
  unpatched RTL.
- The sign-off configuration of the ECO'd control plants a clear that
  decodes the wrong bit of the write data (eco/eco1/tests/faults), which
  the bench must catch.

The base bench and model stay in the lock unchanged. make applies the
three patches to a copy of the sources under build/eco1/src, and stops if
any is missing.

Netlist and layout ECO
----------------------

A scripted stage, ``make eco1``, starts from control's finished database
of release 1.1 (routed, filled, as signed off):

#. Synthesis of the patched RTL with the project's synthesis script, from
   the patched copy (build/eco1/wfec_ctrl/synth.v).
#. eco/eco1/flow/common/eco_cones.py copies the fan-in cones of the
   changed endpoints (the 320 counter flops' D pins and the two gates'
   enable pins) from that netlist into the layout's netlist, up to the outputs of
   registers, gates, SRAMs and input ports, which it pairs by name, moves
   each endpoint to its copied cone and removes every combinational cell
   of the layout that then drives nothing. The scan chains, the clock
   tree, the hold cells and every other cell stay as they are.
#. The place-and-route tool brings the database to that netlist. It keeps
   every cell whose signal still serves, so that only the cells that the
   change needs are added.
#. The tool joins the clear to the counters' reset at the root of control's
   reset tree. The reset enters control with 40% of the period (376 ps)
   for its own paths, by the port budgets of Port budgets and timing, and
   release 1.1 left 58 ps of it at the counter gates and 65 ps at the
   counters. A trial of the whole stage with the root join missed setup by
   105 ps on these paths and repair could not mend it. The stage therefore
   joins the clear at each leaf of the reset tree that fed the counters:
   one AND with not-clear on an active-low leaf, one OR with clear on an
   active-high leaf, each leaf keeping its buffer. The reset path gains one
   gate; the clear, launched by the access registers, has most of a cycle.
#. Every cell of the start database is locked in place. New cells are
   placed, fillers give way where a new cell needs room, the changed nets
   are routed again incrementally, and hold and setup are repaired on
   extracted wires with the margins of control's route stage (5 ps each).
#. Fill, the finished-layout checks of every release (placement, supplies,
   wiring, the router's checker), and the ECO'd control's files: database,
   DEF, netlist, SPEF, GDS, abstract and SS, TT and FF timing views, each
   view in a session of its own.

The top's database is not touched. The ECO'd chip is the top of release
1.1 with the ECO'd control's views and GDS merged in.

Expected figures
----------------

A trial of steps 1 to 3 on release 1.1's database (before any placement;
recorded in ECO 1 record, "What failed on the way") added 7 cells and
removed 7 (seven repair buffers of the old reset fan-out), moved 334 pins
of cells that stay and changed 24 nets. The new clear-qualified reset
reached 283 pins from one inverter. The sign-off goals of the ECO, set here
before the first whole run:

================= ======= ======================================================
figure            bound   reason
================= ======= ======================================================
cells_added       ≤ 80    7 logic cells, a buffer tree for 283 pins (about 20),
                          hold and setup repair, fillers put back
cells_removed     ≤ 80    7 dead buffers, fillers that give way to new cells
cells_resized     ≤ 40    repair of the clear's own paths
cells_moved       0       every start cell is locked
nets_rerouted     ≤ 150   24 changed nets, the new buffer tree, nets whose
                          wires the router shifts around them
================= ======= ======================================================

Timing: the clear runs from the access registers through the address
decode (shared with the timer registers' decode) to the gates at the reset
leaves, a path that release 1.1 does not have, with most of a cycle. The
reset's paths to the counters and to the counters' clock gates gain one
gate each, inside the 58 to 65 ps that release 1.1 left there. The
counters' own paths start at their event registers and stay as they are.
Setup and hold at SS with OCV and hold at FF must keep every release 1.1
bar; control's own margins are +5.2 ps setup and +6.7 ps hold in release
1.1.

Power: the two counter gates open in one more cycle per clear, which is
nothing under the workload. The added cells are under 0.1% of control's.

Sign-off
--------

eco/eco1/signoff/wfec_ctrl_eco1.toml judges the ECO'd control. It
includes the same locked limits file as control and has a ``[frozen]``
table of ports, pins, pin order, outline, clock tree and placement of every
unchanged cell, against the start database, each ``except`` with its
reason.

Release 1.2 judged the ECO'd top in a configuration of its own, with a
``[frozen]`` table of all its own layout against release 1.1's top
database. That table did not apply: ECO 1 left the top's own layout as it
was, so the table compared that layout with a copy of itself, which the
frozen check refuses by design (ECO 1 record: COUNTER_CLEAR). Release 1.3
places a new top against the ECO'd control and judges it with the top's
own configuration, which has no such table and reads the design of
eco/eco1/designs/wfec_eco1.json.

The project's own checks (flat timing, clock report, figure check,
four-state reset simulation, scan shift through every chain) run on the
ECO'd chip as well, and CI runs the function checks of the ECO'd control
(lock, design, bench, coverage, mutants) on the patched copy.

Risks and how they are covered
------------------------------

- A counter whose gate stays shut in the clear's cycle: the bench clears
  with no event of either kind in flight (``registers`` after traffic),
  and checks every counter.
- A clear in the same cycle as counted events: the unit bench of the
  register file clears at the same edge as events of every counter and
  checks each cycle; the top-level bench arranges such clears from the
  ports for the ingress counters and checks them exactly.
- The base bench's own write of all ones to 0x0038, which clears counters
  that are still zero: 0x0038 leaves the unused list in the patched bench
  only, with the lines named in the ECO record, and gets its own checks.
- Reuse of the timer registers' decode: the equivalence check of the
  final netlist against the patched RTL's synthesis (sign-off ``equiv``)
  and against the RTL (``rtl``).
