Interface of the interpolation unit
===================================

The interpolation unit ``interp`` is seen through five interfaces on the
compute clock ``clk`` and one AHB-Lite slave on the fabric clock ``hclk``.
This document gives every port, field and register, the timing of results,
and the outcome wherever two requests meet on one address or resource. It is
complete enough to write a testbench from. The arithmetic is defined in the
specification (section Arithmetic), and the reference model in ``model/``
implements both documents.

``LANES`` is the number of pixels that one bundle evaluates in each slot
(default 2, legal 1 to 3). Bit and field positions below are given for any
``LANES``.

This document describes interface version 2, which the ID register reports.
Version 2 adds the clearing of CONFLICTS by a write (see AHB registers).
Version 1 differs from it there, in ID, and in STATUS bit 0, which read 0 in
the first cycle of a setting transfer when CONFIG had meanwhile been written
back to the applied value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 6 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - compute clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - compute reset, asynchronous, active low
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - 1
     - fabric reset, asynchronous, active low
   * - ``seq_clause_valid``
     - in
     - 1
     - clause offered
   * - ``seq_clause_ready``
     - out
     - 1
     - clause taken when both are high at a rising edge of ``clk``
   * - ``seq_clause``
     - in
     - 48
     - clause word, see Clause word
   * - ``seq_grant``
     - in
     - 1
     - both slots of the current bundle are lent to the unit
   * - ``seq_stall``
     - in
     - 1
     - registered stall of the shader core, see Stall
   * - ``seq_busy``
     - out
     - 1
     - a replay bundle is pending, see Bank conflicts
   * - ``pix_valid``
     - in
     - 1
     - pixel offered
   * - ``pix_ready``
     - out
     - 1
     - pixel taken when both are high at a rising edge of ``clk``
   * - ``pix_data``
     - in
     - 108
     - pixel word, see Pixel word
   * - ``cw_valid``
     - in
     - 1
     - cache write offered
   * - ``cw_ready``
     - out
     - 1
     - cache write taken when both are high at a rising edge of ``clk``
   * - ``cw_data``
     - in
     - 140
     - cache write word, see Cache write word
   * - ``res_x_valid``
     - out
     - 1
     - write on the X slot's register port
   * - ``res_x_mask``
     - out
     - ``LANES``
     - lanes written
   * - ``res_x_reg``
     - out
     - 8
     - register written
   * - ``res_x_group``
     - out
     - 6
     - pixel group, first pixel of the group divided by ``LANES``
   * - ``res_x_data``
     - out
     - 32 x ``LANES``
     - p1 of lane l in bits [32l+31:32l]
   * - ``res_y_valid``, ``res_y_mask``, ``res_y_reg``, ``res_y_group``, ``res_y_data``
     - out
     - as X
     - the same for the Y slot, carrying p2
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS; bit 1 high marks a transfer (NONSEQ or SEQ)
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY of the bus
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - HRESP, always low (OKAY)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, low until scan insertion

Every valid/ready port follows the usual rule: a transfer happens at a
rising edge where valid and ready are both high, valid must not fall and the
word must not change until the transfer happens, and ready may change at any
edge. The three ready outputs are driven from registers.

Clause word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``dest``
     - first destination register; component c is written to register
       ``dest + c`` (modulo 256)
   * - [11:8]
     - ``comp_mask``
     - bit c enables component c (x, y, z, w)
   * - [15:12]
     - ``attr``
     - attribute vector, 0 to 15
   * - [16]
     - ``last``
     - last clause of its wave; its half of the pixel buffer is released
       after it
   * - [22:17]
     - ``wave``
     - wave number; bit 17 selects the pixel-buffer half
   * - [47:23]
     - reserved
     - ignored, should be zero

A clause covers all 64 pixels of its wave. It is issued as pixel groups of
``LANES`` consecutive pixels, group g holding pixels g x ``LANES`` up to the
last pixel below 64, and each group once for every enabled component in
ascending component order. A clause with an empty component mask issues no
bundle. Without ``last`` it is dropped without waiting for its half and
costs at most one grant. With ``last`` it passes the issue register as a
release marker once its half is full, without taking a grant, and releases
the half in its cycle 2; a grant in the cycle in which the marker passes is
lost.

Pixel word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``iq``
     - i x q1, binary32
   * - [63:32]
     - ``jq``
     - j x q2, binary32
   * - [95:64]
     - ``q``
     - q, binary32
   * - [100:96]
     - ``prim``
     - primitive slot in the parameter cache, 0 to 31
   * - [107:101]
     - ``index``
     - pixel index; bit 107 is the half, bits [106:101] the pixel within
       the wave

The unit forms r = 1/q and stores i = iq x r and j = jq x r, each rounded
once, at the pixel's index in the pixel buffer.

Cache write word
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - ``value``
     - four binary32 components of one coefficient, component c in
       [32c+31:32c]
   * - [132:128]
     - ``prim``
     - primitive slot, 0 to 31
   * - [136:133]
     - ``attr``
     - attribute vector, 0 to 15
   * - [137]
     - ``p0``
     - write the value as P0
   * - [138]
     - ``dp1``
     - write the value as dP1
   * - [139]
     - ``dp2``
     - write the value as dP2

One transfer writes the same value into every coefficient memory that its
mask selects. A transfer with an empty mask is taken and has no effect.

Placement in the cache
~~~~~~~~~~~~~~~~~~~~~~

The setting ``part`` (register CONFIG, default 0) names the primitive bit
that selects the bank. The bank of primitive p is bit ``part`` of p. The
address in the bank is the other four bits of p, in their order, above the
four bits of ``attr``::

    bank    = prim[part]
    address = {prim with bit part removed, attr}      (8 bits)

Result ports
------------

Cycle 0 of a bundle is the cycle in which the unit samples ``seq_grant``
high and ``seq_stall`` low and issues a group. Cycles are counted only when
``seq_stall`` is low. The bundle's write is on the X port in cycle 11 and on
the Y port in cycle 14, where "on the port" means the valid and the fields
are driven during that cycle. The latency of the unit is 14 cycles.

Both writes of a bundle carry the same ``mask``, ``reg`` and ``group``.
``reg`` is the clause's ``dest`` plus the component index. ``mask`` has a bit
for each lane whose pixel lies inside the wave and whose primitive is served
by this bundle. Lane l of ``res_x_data`` holds p1 = i x dP1 + P0 and lane l
of ``res_y_data`` holds p2 = j x dP2 + p1, of that lane's pixel and the
bundle's component, each rounded once. Data of a lane outside the mask is
zero. While a port's valid is low, its other outputs keep the values of its
last write (zero after reset).

No register and lane is written by both ports in one cycle, because the Y
write of a bundle comes three cycles after its X write and the replays of a
group carry disjoint masks. The register therefore holds p2 after a
bundle's two writes.

A write that is on a port in a cycle with ``seq_stall`` high stays on the
port and is taken by the register file in the next cycle without stall.

Stall
-----

``seq_stall`` high freezes the unit for that cycle: no grant is sampled, no
pipeline register, tag, counter or pixel-buffer or cache memory changes,
and every result output keeps its value. Only the input skid buffers of the
three valid/ready ports, the AHB slave and the clock-domain handshakes
continue, and a setting change for an idle unit is applied during a stall.
A transfer offered during a stall is still taken while there is room. A
stall during reset has no effect, because reset wins over stall.

The one counter change that a stall allows is a CONFLICTS clear. A clear that
reaches the compute domain in a stall cycle is applied in that cycle, as reset
is, so the clear and its acknowledge are never separated.

Bundle issue
------------

In every cycle with ``seq_grant`` high and ``seq_stall`` low, the unit issues
the next bundle if it has one ready; otherwise the bundle is lost and nothing
is written for it. A bundle is ready when its clause is at the head of the
clause queue and all 64 pixels of the clause's half have been written to the
pixel buffer, and, for the first bundle of a group, at least ``LANES``
cycles without stall have passed since the previous group's first bundle
issued. The pixel buffer is read one pixel a cycle after issue: lane l's
pixel is read in cycle 4 - ``LANES`` + l of its group's first bundle. So a
clause whose enabled components are at least ``LANES`` issues a bundle at
every grant, and a clause with fewer runs at components/``LANES`` of the
grant rate when every bundle is granted.

Bank conflicts
~~~~~~~~~~~~~~

One read of a bank gives all four components of one vector of one
primitive, so one bundle can serve one primitive in each bank. When the lanes
of a group hold several primitives of one bank, the group is issued in passes.
Pass k serves, in each bank, the k-th distinct primitive in lane order (the
order in which the primitives first appear from lane 0 upwards); its mask
holds the lanes of the served primitives. A pass issues one bundle for each
enabled component, in component order, and the group has as many passes as
the largest number of distinct primitives in one bank. Each bundle of a pass
after the first is a replay, and the conflict counter counts every replay
bundle.

``seq_busy`` is high in every cycle in which the next bundle that a grant
would issue is a replay bundle. It is an indication only: each replay takes a
normal grant, and the sequencer must keep granting bundles while
``seq_busy`` is high.

Pixel buffer and primitive slots
--------------------------------

The pixel buffer has two halves of 64 pixels. A wave occupies the half named
by bit 0 of its wave number, and every pixel of the wave carries that half in
bit 107 of its word. Each wave delivers each of its 64 pixel indices exactly
once. A half is open from reset or its release until 64 pixels have been
admitted to it, and then closed.

A pixel is admitted when it leaves the input skid buffer for the
perspective unit. The pixel at the skid output waits, with later pixels
behind it and ``pix_ready`` low once the skid buffer is full, while

- its half is closed, or
- a cache write to its primitive slot that was taken before it, or in the
  same cycle, has not yet been written to the cache (it may still be in the
  cache-write skid buffer or in the write buffer).

A clause may issue once all 64 pixels of its half have been written to the
pixel buffer. A half is released after the last bundle of its ``last`` clause,
replays included, has read the parameter cache (cycle 2 of that bundle). A
clause of the next wave for that half is held from the planning of the last
clause until the release, and then waits for its own 64 pixels, so it never
reads the old wave's pixels.

A primitive slot is busy in a half from the admission of a pixel of that
slot to the half until the half is released. A cache write waits at the head
of the write buffer while

- its slot is busy in either half,
- a pixel of its slot that was taken in an earlier cycle than the write is
  still in the pixel skid buffer, or
- its bank is being read.

A pixel taken after a write, or in the same cycle, never holds that write
back, because the pixel itself waits for the write. Reads always win a bank. Writes
drain in the order taken, one per cycle, and ``cw_ready`` is low while the
cache-write skid buffer is full. A write counts as written to the cache when
it leaves the write buffer for the address registers beside the memories.

Rules for the sources
~~~~~~~~~~~~~~~~~~~~~

These rules keep the unit free of deadlock; a source that breaks them can
hang the unit.

- A wave uses each primitive slot for one primitive only. A wave of fewer
  than 64 covered pixels is padded with pixels of a loaded primitive.
- Primitive setup writes a primitive's coefficients before the rasterizer
  sends its first pixel. A write that is taken in the same cycle as a pixel
  counts as taken before it.
- Writes needed by a wave are sent before writes that reuse that wave's
  slots for a later wave.
- A write that reuses a slot is sent only after the last pixel of the
  slot's previous primitive has been taken.
- The rasterizer sends waves in order, and the sequencer sends a wave's
  clauses in order, and all of them before the next wave's first clause,
  with exactly one ``last`` clause for each wave.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Cache write and bundle read of one bank in one cycle
     - the read is made; the write waits at the head of the write buffer
   * - Cache write to a busy slot
     - waits at the head of the write buffer until the slot is free; later
       writes wait behind it
   * - Pixel for a closed half
     - waits at the skid output; ``pix_ready`` falls when the skid buffer is
       full
   * - Pixel whose slot has an earlier write pending
     - waits at the skid output until the write lands, then reads the new
       coefficients
   * - Cache write to a slot whose pixel was taken earlier
     - the pixel uses the old coefficients; the write lands after the
       pixel's half is released
   * - Cache write and pixel of one slot taken in the same cycle
     - the write counts as earlier; the pixel uses the new coefficients
   * - Setting change while traffic is held or in flight
     - the change is pending (STATUS bit 0) and is applied once the unit is
       idle
   * - Two setting writes in quick succession
     - the last write is applied; no mixture of the two is ever applied
   * - Grant in a stall cycle
     - ignored
   * - Stall in any cycle
     - the unit is frozen for that cycle as described under Stall
   * - Replay pending
     - ``seq_busy`` high; the replay issues at the next grant
   * - CONFLICTS clear applied in a stall cycle
     - the counter is cleared in that cycle, as under Stall
   * - CONFLICTS clear applied in a cycle that counts a replay
     - the clear wins: the counter reads 0 and that replay is not counted
   * - CONFLICTS clear while a CONFIG change waits for idle
     - a clear written before the change's transfer starts rides that
       transfer and is applied with the change when the unit is idle; a
       clear written later is sent after the change has been applied
   * - Two CONFLICTS clears back to back
     - the counter is cleared once or twice; either way it counts only the
       replays after the later write's clear is applied
   * - CONFLICTS clear and CONFIG write back to back, in either order
     - both are applied, in one transfer or in the order written, and the
       last CONFIG value wins
   * - CONFLICTS clear during a fabric reset
     - ignored, as every transfer in reset
   * - CONFLICTS clear in the first cycle after a fabric reset, or during
       the restore of CONFIG that follows it
     - taken, and sent once the restore has completed; STATUS bit 0 reads 1
       throughout
   * - CONFLICTS clear during a compute reset, or in the first cycle after it
     - the reset clears the counter; the clear waits for the compute domain
       and is applied when it takes its setting after the reset
   * - Fabric reset while a CONFLICTS clear waits or travels
     - the clear is applied if the compute domain took it before the reset
       dropped the request, and is lost otherwise; software writes
       CONFLICTS again once STATUS bit 0 reads 0 after the reset

Setting changes
~~~~~~~~~~~~~~~

A change of ``part`` moves every primitive to another bank and address, so
the cache contents are undefined after it until rewritten. The compute domain
applies a new setting only while the unit is idle: no clause, pixel or cache
write is held in a skid buffer, queue, pipeline or the write buffer, and no
half holds an admitted pixel. The sequence for software is: stop clauses,
pixels and cache writes and let the last wave finish, write CONFIG, poll
STATUS until bit 0 is low, reload every primitive, and resume.

To restart the conflict count, software writes CONFLICTS, polls STATUS until
bit 0 is low, as after a CONFIG write, and then reads CONFLICTS. The clear
travels to the compute domain in the same transfer register as the setting,
together with the current CONFIG value, so it needs no idle unit unless a
CONFIG change rides the same transfer.

Resets
------

Both resets are asynchronous inputs. Each is synchronized by two flip-flops
of its own clock, and the logic behind it is reset synchronously, so each
clock must run for at least three cycles while its reset is low.

Compute reset alone (``rst_n`` low, ``hrst_n`` high):

- Every compute-domain register is reset: queues, skid buffers, pipeline,
  tags, slot busy bits, both halves (open and empty), the write buffer and the
  conflict counter. The cache and pixel-buffer memories keep their contents,
  which are undefined for use until rewritten.
- ``seq_clause_ready``, ``pix_ready`` and ``cw_ready`` are low from the third
  rising edge of ``clk`` with ``rst_n`` low (the raw reset passes the
  synchronizer first) and stay low after reset until the
  fabric's setting has been applied in the compute domain, within 40
  ``hclk`` cycles of the release of ``rst_n``. The setting in CONFIG is kept.
- ``seq_busy`` and the result valids are low during and after reset.

Fabric reset alone (``hrst_n`` low, ``rst_n`` high):

- ``ahb_readyout`` is high during the reset. A transfer whose address phase
  is sampled while ``hrst_n`` is low is given at most two wait states and
  ignored. At power-up ``ahb_readyout`` is high from the third ``hclk``
  edge with ``hrst_n`` low.
- CONFIG is restored from the setting applied in the compute domain, so the
  compute domain's setting does not change. Until that restore completes,
  CONFIG reads 0 and STATUS bit 0 reads 1. A write to CONFIG before the
  restore completes wins over the restore. If ``hrst_n`` falls before the
  compute domain has applied its setting after a compute reset, CONFIG and
  the applied setting end at 0 or at the value written before.
- Compute traffic continues undisturbed.

Both resets together return CONFIG and the applied setting to 0. When both
are applied together, ``rst_n`` must stay low for at least four ``hclk``
cycles after ``hrst_n`` falls, so that a setting transfer in flight cannot be
taken after the compute reset ends.

An AHB transfer whose address phase is sampled in the first cycles after
``hrst_n`` rises, while the slave is still in reset behind its
synchronizer, is not lost: ``ahb_readyout`` is held low in its data phase
until the slave leaves reset, and the transfer then completes normally.

AHB registers
-------------

The slave decodes ``ahb_addr[11:0]``. Only word transfers (``ahb_size`` = 2)
at word-aligned addresses write a register; any other write is ignored.
A read of any size returns the whole register word when ``ahb_addr[1:0]``
is 0, and zero at unlisted addresses or when ``ahb_addr[1:0]`` is not 0.
Every transfer completes with OKAY, with no wait state except the reset
case above.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - CONFIG
     - read/write
     - [2:0] ``part``, the primitive bit that selects the bank, 0 to 4.
       A write of any word above 4 is ignored. Other bits read zero.
   * - 0x004
     - STATUS
     - read
     - [0] change pending: CONFIG differs from the setting applied in
       the compute domain, or a transfer of it is in flight, or a restore
       after fabric reset has not completed, or a CONFLICTS clear is not yet
       visible (see CONFLICTS). [1] the compute domain has no
       applied setting (it is in reset or waiting for the setting). During
       a compute reset this bit rises within 20 ``hclk`` cycles, when status
       words stop arriving. After a fabric reset it reads 1, and CONFLICTS
       reads 0, until the first status word arrives. Other bits read zero.
   * - 0x008
     - CONFLICTS
     - read, write to clear
     - [31:0] replay bundles counted since compute reset or the last clear,
       wrapping. The value is a copy of the count at most 16 ``hclk``
       cycles old; reads never wait for the compute clock. A word write
       clears the count, whatever the data. From the transfer after the
       write, STATUS bit 0 reads 1 until the clear has been applied in the
       compute domain and a status word loaded after it has reached the
       fabric; CONFLICTS then counts only the replays after the clear.
       Interface version 1 ignored writes to this register.
   * - 0x00C
     - ID
     - read
     - [3:0] ``LANES``, [15:8] 0x02 (interface version; version 1 read
       0x01). Other bits read zero.

Latency and throughput
----------------------

The latency is counted from cycle 0 (grant sampled, bundle issued) to the
cycle in which the Y write is on the port, in cycles without stall: 14.

``wave_cycles`` is the number of cycles between the first Y writes of two
consecutive waves in the steady state of the sustained workload, in which
each wave has two clauses of four components, every bundle is granted, there
is no stall and no bank conflict, and the rasterizer runs ahead. It is
8 x ceil(64 / ``LANES``): 512, 256 and 176 cycles at ``LANES`` 1, 2 and 3.
