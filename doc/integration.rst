Integration guide
=================

Seabreeze-CPA is delivered as one hard block, ``cpa_top``, which you place
between the die's mesh stop and one link layer. It holds eight copies of the
hard tracker bank ``cpa_bank`` (``u_bank0`` to ``u_bank7``) in two rows, with
the top logic in a band between them. Everything runs on ``clk``. What the
block does at its ports and registers is specified in the interface
specification, and its structure and budgets are derived in the
implementation plan.

The tables that name a run in their title are written from that run's tables
under ``runs/`` by ``make doc-tables DOC_RUN=RUN``, so a later run refreshes
them. The other figures stand in two tables that name a run in each row, the
static drop under `Supply`_ and the sign-off figures under `Results`_.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout and collects their
views in ``build/handoff/cpa_top/`` and ``build/handoff/cpa_bank/``. Each
folder has a ``manifest.csv`` that lists each file with its view, corner or
mode, size and SHA-256. The target then opens each view: the netlist is
linked on its timing models with the func constraints and the SS
parasitics, the database is timed in shift mode at FF, the DEF is read on the
abstracts, each Liberty view is held to the abstract's pins, and the GDS is
held to the outline in KLayout. It fails if any of these fails.

.. list-table:: Files of each level (``LEVEL`` is ``cpa_top`` or ``cpa_bank``)
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, with the kit's cells and, at the top, the bank's layout merged in
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply pins, and obstructions on the layers the level uses
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models at SS, TT and FF, each written in a session with that corner alone
   * - ``LEVEL.v``
     - netlist of the final layout, fill and tap cells included
   * - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - extracted parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the final timing wrote them
   * - ``LEVEL.odb``, ``LEVEL.def``
     - final database in the router's format, and the same placement and wiring as DEF
   * - ``LEVEL_port_budget.csv``
     - input and output delay, edge and layers of each port
   * - ``LEVEL_scan_chains.csv``
     - flip-flops, lockup latches and inverting stages of each scan chain
   * - ``cpa_bank_clock_budget.csv``
     - the bank's pin-to-sink clock budget at SS and FF
   * - ``cpa_top_clock_table.csv``
     - insertion delay and skew of each bank instance and of the top
   * - ``cpa_top_flat_timing.csv``, ``cpa_top_boundary_timing.csv``
     - flat timing over both levels, and the worst paths across each bank boundary

The top's views already contain the banks: its GDS holds their layout, and
its netlist and parasitics stop at their pins. For flat analysis, link the top
netlist with the bank netlist and read the bank's SPEF once for each
instance under its instance name, as ``make own-flat-timing`` does.

The timing models leave the drivers of the input ports out, so your tool
times the real drivers. The constraints name each driving cell without a
library, so that they read with any corner loaded.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``cpa_top`` outline
     - 363.312 x 254.88 um
   * - ``cpa_bank`` outline
     - 83.376 x 66.96 um
   * - band between the bank rows
     - 120.96 um high
   * - channels between banks
     - 9.936 um
   * - signal layers
     - M1 to M6 in the banks, M1 to M7 at the top
   * - supply layers
     - M8 and M9

.. list-table:: Bank placement inside ``cpa_top``
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
     - (0, 187.92), (93.312, 187.92), (186.624, 187.92), (279.936, 187.92)
     - R0
   * - ``u_bank4``, ``u_bank5``, ``u_bank6``, ``u_bank7``
     - (0, 0), (93.312, 0), (186.624, 0), (279.936, 0)
     - MX

Place the block in R0, with its west edge towards the mesh stop and its
east edge towards the link layer. The register port, scan, reset and clock
pins lie on the south edge. The abstract obstructs M1 to M9 over the whole
outline, so no chip wire can cross the block. The port budgets assume that
only a buffer and a short wire lie between each pin and the register on the
other side.

Each bank has all its signal pins on M3 and M5 along its band-facing edge,
which is its south edge in R0. Its supply pins are M6 straps, placed
symmetrically about its horizontal centre line so that the R0 and MX copies
match.

Supply
------

The top's grid carries M8 and M9 straps 2 um wide every 6.25 um for each
net, with 1.125 um between a VDD and a VSS strap. M7 straps over each bank
cross the bank's M6 supply pins, and M5 to M7 straps feed the band. The
top's supply pins are its M9 straps. The analysis assumed 16 um bumps on a
50 um grid for each rail, with the VSS grid half a pitch away in both
directions, and each bump centred on a strap of its net, which gives 35 bumps
a rail over the block. ``scripts/bump_sources.py`` writes these feed points
into ``signoff/cpa_top.toml``. If your bump map differs, write the feed
points again and repeat the top's sign-off IR check and ``make own-flat-ir``.

The 3% static drop limit is shared out because the drops of the levels add:
0.5% in each bank and 2.5% at the top. For the analysis each line-data SRAM
draws 3 mW and each state SRAM 1 mW on top of its Liberty power.

.. list-table:: Static drop of the 0.7 V supply
   :header-rows: 1

   * - path
     - limit
     - VDD
     - VSS
     - run
   * - bank alone, fed at the top's 117 VDD and 120 VSS vias over it
     - 0.5%
     - 0.37%
     - 0.35%
     - ``runs/signoff-5.rst``
   * - top alone, fed at the bumps, each bank drawing at its pins
     - 2.5%
     - 1.12%
     - 1.33%
     - ``runs/signoff-5.rst``
   * - bumps to the cells of ``u_bank0`` and ``u_bank4`` in one piece
     - 3%
     - 0.68%
     - 0.87%
     - ``runs/signoff-5.rst``
   * - each of those banks below its own pins, in the same run
     - 0.5%
     - 0.40%
     - 0.32%
     - ``runs/signoff-5.rst``

The worst point in the flat run is the state SRAM of a bank. The top places
its M7 straps over each bank from the bank's own origin, six of them over
the state SRAM, so that all eight banks are fed at the same points, and the
bank's own sign-off is fed at exactly those points (``runs/ir-2.rst``).

Clock
-----

The clock root is the ``clk`` pin, on M7 at x = 181.632 um on the south
edge, where the central channel of the south bank row meets the edge. A
trunk runs north in that channel to the centre of the band. An H-tree of
placed buffers along the band (``clk_root``, ``clk_west``, ``clk_east``,
``clk_column_0`` to ``clk_column_3``) feeds four column trees, which drive the
eight bank clock pins and the top's flip-flops. Each bank's clock pin is at
the middle of its band-facing edge, and the bank's tree reaches its
flip-flops and both SRAM clock pins. The top's leaf clusters are delayed to
match the banks' pin-to-sink latency, so the whole block is balanced from
one root.

.. include:: tables/clock_table.rst

The insertion limit is 600 ps from the root to any flip-flop or SRAM clock
pin, and the skew limit is 100 ps over both levels. Insertion is counted from
the ``clk`` pin, so the delay of your tree to that pin comes on top.

All eight bank instances hold one clock budget, the latency from its clock pin to
the mean of its sinks. The first budget was read from the routed bank alone,
whose constraints drive the clock port through a buffer cell. In place the
top's tree drives the pin with a sharper edge, so the budget was set again,
once, from flat timing in place (``runs/top-clock-1.rst``). Each instance
must stay within the tolerance of it.

.. include:: tables/bank_clock_budget.rst

Port budgets
------------

The period is 1.111 ns, with 35 ps of setup and 8 ps of hold uncertainty,
5% on-chip variation on cells and wires and 10% on the SRAMs. A port budget
is the time that your side of the interface uses, from the clock edge to the
pin for an input and from the pin to the capturing edge for an output. The
minimum delay of 0 ps means that your logic must not change an input before
that edge, nor capture an output before it.

A budget counts from the mean clock arrival at the level's registers, not
from the ``clk`` pin. Each written constraint refers its delay to the clock
pin of the register whose latency lies nearest that mean at both corners.
For the top this mean is the ``top`` row of the clock table. You must
therefore clock the mesh stop's and the link layer's port registers at the
same time as that mean, that is, at your arrival at the ``clk`` pin plus the
top's mean. A port register of yours that is clocked later than the mean by
some time takes that time from the setup margin of the block's inputs that
it drives and from the hold margin of the block's outputs that it captures,
and gives it to the other two.

.. include:: tables/top_port_budget.rst

The tables give in which modes each port is timed. ``scan_en`` is held at 0
in func mode and timed in shift mode, against its budget, to every scan
flip-flop and clock gate, so its 600 ps at the top and 778 ps at the banks
hold at the shift clock of 100 MHz, at which the chains are timed too. A
scan enable that must switch between capture cycles at 900 MHz is not
covered. The scan outputs are not timed in func mode, where they feed only
scan inputs that ``scan_en`` shuts.

Inside the block one budget holds for all eight banks. It leaves the top
70% of the period between its register and the bank pin, which covers the
band crossing from any of the eight places, and the bank keeps the rest
between its pin and its port register. A bank's budget counts from the mean
arrival at its sinks, which the clock budget above keeps the same in all
eight instances.

.. include:: tables/bank_port_budget.rst

Timing across the levels
------------------------

Flat timing links the top netlist with the eight bank netlists, reads each
bank's parasitics under its instance name, and times both modes at SS and FF
with the built clock tree. The top repairs hold with a 10 ps margin, and its
inputs with their minimum delay 10 ps earlier in the ECO on extracted wires,
because inputs whose budgets count from a register inside a bank can see the
flat clock earlier than the top alone assumes (``runs/hold-1.rst``).

.. include:: tables/flat_timing.rst

The boundary tables give, for each bank instance, the worst path from the
top into its inputs and from its outputs into the top.

.. include:: tables/boundary_timing.rst

Reset and bring-up
------------------

``rst_n`` is synchronous and active low, and ``clk`` must run while it is
low. A reset may be a single cycle long. The register port takes it
directly. The other units get it through a registered pipeline that holds
them in reset for a few cycles after the pin rises, and the valid and credit
outputs, the counters and the error registers stay clear until then. Bring
the block up as follows:

#. Drive ``rst_n`` low. In the same cycle in which they see it low, the mesh
   stop and the link layer must clear their credit counters for this block.
   From the first rising edge of ``clk`` at which ``rst_n`` is low, each
   ``valid`` and ``credit`` output is 0 and ``ahb_hreadyout`` is 1. What the
   outputs carry at that edge belongs to the time before the reset, so the
   mesh stop and the link layer must ignore a credit pulse there as they clear
   their counters, and drop a message whose rest the reset cut off (a header
   flit whose data flits, or a first beat whose second beat, had not yet
   come).
#. Release ``rst_n``. The register port takes an access in the first cycle
   after ``rst_n`` rises. From the seventh cycle after ``rst_n`` rises the
   block returns its mesh RSP and DAT credits and its link NDR and DRS
   credits, one a cycle for each channel. It does not return link HOM
   credits. The mesh stop and the link layer may return their credits to the
   block from the first cycle after ``rst_n`` rises.
#. Read ``PARAMS`` (0x040) to confirm the configuration: 32 entries, a snoop
   reserve of 2 and 8 banks.
#. Write 1 to ``CTRL.ENABLE`` (0x000, bit 0). The block then returns its
   mesh REQ and link SNP credits, and local requests and remote snoops can
   enter. ``STATUS.IDLE`` (0x004, bit 0) reads 1 while no bank holds an open
   entry.

A reset of this block alone drops all transactions in flight. Set
``CTRL.ENABLE`` again only once the remote homes and the on-die caching
agents hold no transaction from before the reset, because a late response
to an old tracker ID would otherwise be taken by a new entry with the same
ID.

Scan
----

All flip-flops are scan flip-flops. With ``scan_en`` high each chain shifts
by one place a cycle and the clock gates are open. The eight chains run from
``scan_in[k]`` through bank ``k``'s chain 0 and chain 1, then through a share
of the top's flip-flops, to a lockup latch that drives ``scan_out[k]``. Each
bank chain also ends on a lockup latch. A lockup latch is open while
``clk`` is low, so ``scan_out[k]`` changes in the low phase after the
shifting edge. Sample it at the end of the cycle, before the next rising
edge.

The scan flip-flops have only an inverted output, and the router adds
inverters on some chains, so the inversion of each chain is given below. An
inverted chain delivers the complement of what was shifted in.

.. include:: tables/scan_chains.rst

Known limits
------------

* Both SRAMs (``fakeram7_64x256`` and ``fakeregfile_32x46``) have a typical
  timing view only, which is used at SS and FF with a 10% derate. The figures
  that rest on them are estimates. These are the slacks of paths to and from
  the SRAM pins, at each level and flat, and so each slack in this guide. The
  bank's timing models at all three corners, the SRAM clock pins in the clock
  table, the SRAM power, the static drop over the SRAMs and the total power
  rest on them too. Neither SRAM has a layout, so their cells are empty in the
  GDS, and you must merge the real layouts before the chip's DRC and LVS.
* Sign-off's DRC samples windows: 36 of the bank's 63 and 193 of the top's
  962 in ``runs/release-1.0.rst``, and as many in ``runs/signoff-5.rst``.
  The rest of the layout was not checked by that deck.
* Three mutants of the bank survive the testbench in sign-off's draw of the
  current layout (``runs/signoff-5.rst``): a clock inverted at the state
  SRAM's write clock pin, the grant count missing a grant of the offer in
  S1, and the output register's reload not holding off a new line's read in
  the same cycle. None of them has a test yet. The top's seven survivors,
  all in the banks, are listed in the same record.
* ``scan_en`` is timed in shift mode only, at 100 MHz. A scan enable that
  switches between capture cycles at 900 MHz needs its own check.
* A writeback's held grant and a parked send have no bound of the bank's
  own on their wait, and a read released by rule 4 accepts a stray DRS until
  its replay commits (implementation plan). A home that follows the protocol
  sends no such DRS.
* The kit has one set of extraction rules, so the SS and FF parasitics are
  the same file, and the TT timing models were written with them.
* The drop analysis feeds the grid at ideal sources. Bump, package and board
  resistance are not modelled, and the bump places are this block's
  assumption.
* Hold repair at the top repairs the input ports with their minimum input
  delay 10 ps earlier than the constraints give, in the ECO on extracted wires
  alone, because flat timing counts the input budgets from a register that can
  be clocked up to 8.6 ps earlier than the top's own (implementation plan,
  "Hold margins"). A chip clock that arrives still earlier needs its own check.

Results
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - limit
     - result
     - run
   * - setup, worst of both modes at SS and FF
     - 0 ps or more
     - bank +58.6 ps, top +53.8 ps
     - ``runs/signoff-5.rst``
   * - hold, worst of both modes at SS and FF
     - 0 ps or more
     - bank +3.1 ps, top +12.0 ps
     - ``runs/signoff-5.rst``
   * - power of the bank, from its sign-off power report
     - none
     - 16.0 mW
     - ``runs/signoff-5.rst``
   * - hold buffers, share of cell area
     - under 10%
     - bank 4.30%, top 2.48%
     - ``runs/signoff-5.rst``
   * - lines with their headers, cycles per 100 lines
     - 300 at most
     - link transmit 300, link receive 300, mesh in 265, mesh out 300
     - ``runs/throughput-9.rst``
   * - sign-off verdict
     - PASS
     - bank PASS, top PASS
     - ``runs/signoff-5.rst``
