Vertex gather cache
===================

The vertex gather cache sits between a mesh streamer and one compute tile of
a finite-element solver accelerator, which carries 16 of them. It takes
elements of eight vertex indices, looks each vertex up in one of eight cache
banks, fetches missing records from the NoC, and returns the 256-bit records
of every element in arrival order, two a beat. The block is implemented in
ASAP7 at 800 MHz as a top level, ``gather_cache``, with eight placements of
the partition ``cache_bank`` and a thermal sensor at its centre.

- `Plan of the vertex gather cache <plan.html>`_ is the specification of the
  design, with its size, floorplan, clocking and the derivation of its
  budgets.
- `Interface of the vertex gather cache <interface.html>`_ gives the ports,
  the registers and what is seen at them.
- `Design review of the vertex gather cache <design_review.html>`_ lists the
  faults that the reviews of the plan found, their fixes and the tests that
  cover them.
- `Integration of the vertex gather cache <integration.html>`_ tells the chip
  how to place, feed, clock, reset and test the block, gives its budgets
  with their measured slacks, and lists the hand-off files.
- `Protocol models <models.html>`_ describes the two Murphi models, what they
  check and leave out, and the rules they gave the bank.
