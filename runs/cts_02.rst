Clock tree with memory branches
===============================

The clock tree script ran on the placement of run place_04 (7,061 flops,
worst setup slack -33 ps at SS), setup and hold repair included, in
4 min 5 s on eight threads.

Run cts_01 left four of the six cache memories with no lead on their input
registers, because every tree net above their leaf reached the north end of
the memory row at over 90 ps of slew. On this placement the same method gave
leads from -31 to +39 ps at FF. A branch for the cache memories alone, with
the pixel buffer's gates still moved up the tree, brought all eight clocks
into the window, but the long stubs of those two gates slowed half of the
tree: a scan link under a cloned gate then missed hold by 84 ps at SS, with
154 ps of skew between its flops.

The memory gates now sit on branches of their own, one for the six
``fakeram_256x128`` and one for the two clocks of the pixel buffer. Each
branch root is a BUFx12f south of its macros, the tree builder buffers the
branch with the register tree, and the root is then hung on the clock
port's net beside the tree's root buffer. BUFx2 cells in front of a root,
and then in front of single gates, take off any lead over 40 ps::

   ungated flops: 83 delay buffers
   memory branches: 4 delay cells
   cts before repair ss: setup wns -117.7 tns -1924.7, hold wns -45.3 tns -3673.9
   cts before repair ff: setup wns 172.7 tns 0.0, hold wns -41.7 tns -6052.4
   cts ss: setup wns 0.1 tns 0.0, hold wns 13.0 tns 0.0
   cts ff: setup wns 162.0 tns 0.0, hold wns 9.7 tns 0.0

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Lead at FF (ps)
     - Lead at SS (ps)
   * - cache, six macros
     - 16.3 to 23.6
     - 37.7 to 45.5
   * - pixel buffer read, write
     - 30.3, 33.8
     - 29.0, 33.8

Hanging the cache root on the tree's root net instead gave only 4.2 to
11.6 ps at FF, and one branch for all eight gates left the pixel buffer at
-52 ps, so the two branches and the port net stay. Four cache macros still
lead by 16 to 17 ps at FF, under the window by up to 4 ps.

The delay buffers of the ungated flops are now sized like the gates, for
the slew at their flops. As BUFx2 alone they drove up to 106 ps at SS:

.. list-table::
   :header-rows: 1

   * - Clock at SS (ps), before repair
     - Gated flops (6,344)
     - Ungated clk flops (653)
     - Gate clock pins (405)
   * - arrival min / mean / max
     - 264.7 / 302.8 / 349.2
     - 294.1 / 304.1 / 310.4
     - 245.2 / 257.0 / 291.5
   * - worst slew
     - 70.2
     - 69.4
     - 86.4

Setup repair inserted 15 buffers and resized 11 cells, and hold repair
inserted 2,582 buffers for 1,970 endpoints. Typical-corner slew was not
measured on this tree. On the routed database of run route_01, whose tree
had the same 70 ps target at SS, 268 register clock pins were over
sign-off's 60 ps at typical (worst 84.3 ps), so the target is likely too
loose once wires are extracted.
