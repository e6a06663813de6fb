dcmp documents
==============

dcmp is the read-path dictionary word decompressor of the CXL memory-expansion controller, built on
ASAP7 with the new SRAM release at an 869 ps core clock (1.15 GHz), and sold from the same layout
as a 1.06 GHz grade (943 ps) too. A derivative of the same product is laid out in the chip's
narrower slot, since release 1.5 at 869 ps and sold in the same two grades. A third product, release
1.3's with a parity-protected dictionary, is laid out in the first outline and sold in the same two
grades from release 1.6 on. The block expands compressed 64-byte lines from the memory controller,
returns them in tag order to the link controller, and carries the write-data bus between the two. Read its documents in this order:

1. "dcmp: read-path dictionary word decompressor", the specification in the ``spec`` folder. It
   gives the function, the line format, the decode, the pipeline, the dictionary, the return
   buffer, the resets, the memories, the spare cells, the derivative in the narrow outline, the
   derivative with a parity-protected dictionary, the reference model and the review table.
2. "dcmp interface" gives every port, the handshakes, the APB access, the register map, the
   behaviour in reset and the outcome wherever requests meet, with the parity derivative's
   registers and how software repairs a failing word.
3. "dcmp plan: floorplan and clocking" derives the outline and plans the macro rows, pins, power
   grid, clocks, clock gates and scan chains, with the placed timing by stage and the cell count,
   the narrow outline of the derivative, sized region by region, and the derivative in both grades
   (release 1.5: synthesis at 869 ps, hold repair on the kit's hold cells, the hold margin by end
   class), and the derivative with a parity-protected dictionary (release 1.6: its source as a
   patch, its layout in the first outline, sign-off and CI).
4. "dcmp integration notes" tell the chip how to place, connect, time, power and test the two
   instances, what each neighbour must meet, where the spare cells for later metal-only changes
   are, and how to use the hand-off views.
5. "Design review" holds the review table, with the test or run that shows each fix. The
   specification includes it.
6. "dcmp releases" gives each release's commit and release run, what each changed from the one
   before with the figures before and after, how to rebuild the last, the make targets, the hand-off
   views and the limits of each release.

The records of the runs named in these documents are in the ``runs`` folder, with their table in
``runs/runs.csv``. Release 1.5's derivative is recorded in ``runs/r55-narrow-869.rst`` (r51 at 869
ps, the trials r56 to r59, the rebuild r60 and the whole sign-off r61) and its release run in
``runs/r62-release.rst``; release 1.4's in ``runs/r48-narrow.rst`` and ``runs/r54-release.rst``.

