Layout pictures
===============

The pictures are generated files. ``make pictures`` draws them with
``flow/picture.py`` into ``build/pictures/``, from the DEF files of a layout
run, and they are copied here by hand after such a run. The pictures here
come from the layout of commit 0a5b8df, the build with the reset and scan
enable mends (``runs/signoff-5.rst``).

.. list-table::
   :header-rows: 1

   * - picture
     - drawn from
     - what it shows
   * - ``cpa_top.png``
     - the top's detailed placement and the bank's final DEF
     - the top's cells coloured by unit, the banks with their SRAMs and pin edges, and the port groups on the die edge
   * - ``cpa_top_routed.png``
     - the top's final DEF and the bank's final DEF
     - the share of the M2 to M7 tracks that the top's signal wires take in each 2 um square, with the banks and ports as above
   * - ``cpa_bank.png``
     - the bank's detailed placement
     - the bank's cells coloured by unit, both SRAMs, and the pins on the band-facing edge coloured by bus

Units are found by instance name. Synthesis names registers, and the cells of
the crossbar slices, after their RTL path, and leaves the logic between
registers anonymous. Each anonymous cell is given the unit that most of its
wired neighbours have, ring by ring outwards from the named cells, so the
colours show where a unit's logic lies and not only its registers. Cells that
no named cell reaches are drawn as "other". Supply wires are left out of the
routed view.
