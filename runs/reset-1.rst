reset-1: short resets, one mesh DAT credit and the scan enable's budget
=======================================================================

Three faults at the ports of ``cpa_top`` were mended together, so that the
layout was built and signed off once (``runs/signoff-5.rst``). Two were in
the RTL (commit 4c0ac6c) and one in the constraints (commit 06f796a). The
top testbench gained a run for each RTL fault (commit b0fc5f8), written from
the specification without reading the RTL.

Short resets
------------

A reset shorter than the reset pipeline leaked state. ``cpa_reset``
registered ``rst_n`` twice before the top's units and the banks registered
it a third time, while the port registers of the valid and credit outputs
and the register file's counters, occupancy and error bits took the pin
directly. After a pulse of one to three cycles the ports and counters left
reset while the units behind them still ran, so their last credit returns,
counted events, queued headers and flits came out after the reset, and the
units' own reset of one cycle came after that.

The first stage of the pipeline now holds the reset until four cycles after
the pin rises, so every unit is reset for at least four cycles and after all
that was under way at the pin has reached it. The valid and credit outputs,
the parked mesh beat and the register file's counters, occupancy and error
registers are reset by the pin and that stage together: they clear at the
first edge that sees the pin low and stay clear until the units are reset.
The transmit credit counters stay on the pin, so that credits returned from
the first cycle after the pin rises count, and the register port's phase and
``CTRL`` stay on the pin, so that it takes an access in that first cycle. A
mesh egress channel in reset sends nothing, so a header that a bank sent
before the reset cannot take a credit counted after it. The first credit now
leaves in the seventh cycle after ``rst_n`` rises, three cycles later than
before; a directed simulation of the top alone measured it.

One mesh DAT credit
-------------------

The mesh egress reported room to the crossbar only with two DAT credits and
took both at a line's grant, so a mesh stop with one DAT place never got a
beat. A line is now granted on one credit when no other line is on its way.
Its first beat leaves on that credit and its second waits in the port
register until the mesh stop returns one, and no line is granted meanwhile.
An assertion checks that the stream brings nothing while a beat waits. A
mesh stop with more places gets the same one-credit grant whenever a single
credit is left and no line is on its way.

The testbench runs
------------------

``test=short_reset`` resets the agent and its peers for one cycle 0 to 4
cycles after a snoop and after an ``NDR_WB_DONE`` (the latter also with a
snoop beside it and resets of 1 to 3 cycles), and for 1 to 3 cycles at 18
points of steady traffic, three of them with a mesh stop of one DAT place.
The peers return credits from the first cycle after ``rst_n`` rises. After
each reset it checks that nothing of the time before leaves, that the first
link flit is a header flit, that every beat and flit is covered by a credit
returned after the reset, the exact credit counts and that the registers
read 0; then fresh traffic runs to completion against the reference model.
``test=one_dat_credit`` gives the mesh stop one place on each output channel
and the link layer one HOM place.

.. list-table:: The new runs before and after the mend
   :header-rows: 1

   * - run
     - design of 07e3e44
     - design of 4c0ac6c
   * - ``short_reset``, snoop case
     - ``SNOOPS`` reads 1 after the reset at offsets 2 and 4; at offset 3 the old snoop leaves on ``mesh_out_snp`` and ``ERROR`` is set
     - pass
   * - ``short_reset``, ``NDR_WB_DONE`` case
     - five NDR credits for four places at offset 1
     - pass
   * - ``short_reset``, traffic
     - 17 of 18 points fail: old beats, headers and acknowledgement flits after the reset, a data flit first (point 12), DAT beats without a credit (points 6 and 9), counters one too high, and no first beat with one DAT place (points 15 to 17)
     - pass, also on seeds 1 to 8 and in four-state simulation
   * - ``one_dat_credit``
     - 32 reads, none of their 64 beats sent in 2,000 cycles
     - pass, also on seeds 1 to 12

With the old design two runs also fired the crossbar's assertion
``grant_after_request`` after the reset; it was not looked into further,
since the new design passes every run. The twelve earlier runs of the top
testbench pass on the new design with unchanged figures (780, 300, 300, 265,
300, snoop latency 9).

The sign-off bench allows at most twelve runs, and the first whole top run
with fourteen failed its design check. The two new runs therefore replace
``test=stride`` and the second random seed there (commit 6b3755a);
both stay in ``make sim``.

What these runs do not check
----------------------------

* The caching agents, the homes and the line store are reset with the agent,
  so no late response from before the reset reaches it. ``test=reset`` covers
  a reset of the agent alone only at four cycles and more.
* The outputs at the first edge that sees ``rst_n`` low are not checked, so
  a wrong transfer at exactly that edge would go unseen.
* A reset point is taken one cycle after the transfer that the bench sees, so
  no reset lands on a link header flit's own edge, and with eight DAT credits
  none falls between two beats of a line; only the three points with one
  DAT place cut a mesh line.
* The quiet window after a reset is about 40 cycles and the register reads;
  a leftover that waits longer shows only as a mismatch in later traffic.
* The first-flit check rests on the reserved slot bits and the HOM class, so
  a data flit with 38 zero bits in those places would pass as a header.
* ``ERROR_INFO``'s tid is not checked after the stale responses of points 5
  to 9, which arrive in no fixed order.
* ``one_dat_credit`` returns each credit exactly one cycle after its
  transfer, never in the same cycle or at random.
* No register write falls on the reset edge.

The scan enable
---------------

Both constraint files held ``scan_en`` by case analysis in both modes, 1 in
``shift`` and 0 in ``func``, so no path from it to a scan flip-flop's enable
or a clock gate's test enable was timed anywhere, and the budgets of 600 ps
(top) and 778 ps (bank) in the hand-off were checked nowhere. ``shift`` now
leaves it free, so it is timed there against its budget together with the
chains, and ``func`` keeps it at 0. In the bank's sign-off its worst path in
``shift`` at SS, to the test enable of a write-buffer clock gate through six
buffers, takes 540 ps from the pin, with 8.49 ns of slack at 100 MHz; it
would not fit the 333 ps that ``func`` leaves the bank, so a scan enable
that switches at 900 MHz is not covered. The port budget tables now give
the modes in which each port is timed, and the generator fails a port that
case analysis or a false path leaves untimed in every mode (commit 60bef3d,
with a bad-input case).
