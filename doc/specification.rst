Renfrew-PDR specification
=========================

Renfrew-PDR reconstructs a depth and a reflectivity for every pixel of a
32 x 32-pixel SPAD lidar patch. Each pixel arrives as a histogram of 32 time
bins of 8-bit photon counts. The block stores the patch in sixteen SRAM banks,
refines it over a configured number of passes with eight identical tiles, and
returns the per-pixel state on a result stream. Passes alternate between rows
and columns, so that a smoothing step along one line at a time regularizes the
whole image. The block runs on the core clock ``clk`` at 1.067 GHz (937.5 ps)
and is configured over AHB-Lite on the fabric clock ``ahb_hclk`` at 250 MHz.

Ports, registers and the behaviour seen at them are given in the interface
document (Renfrew-PDR interface). This document gives the algorithm, its
number formats and rounding, the schedule, the pipeline, the floorplan and
the clocking. The Python reference model in ``model/`` implements the
algorithm of this document and nothing else, and the RTL matches it bit for
bit.

Algorithm
---------

Notation
~~~~~~~~

All arithmetic is on integers. ``x >> n`` is an arithmetic shift right, which
rounds toward minus infinity for negative values. ``clamp(x, lo, hi)`` limits
``x`` to the closed range. No intermediate value wraps: each width given
below holds the full range of its value.

A pixel is addressed as (r, c), row r and column c, each 0 to 31. Its
histogram is h[k], k = 0 to 31, each an unsigned 8-bit count.

State
~~~~~

Each pixel carries four 16-bit fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Symbol
     - Format
     - Range
   * - depth
     - d
     - unsigned, 8 fractional bits (bins)
     - 0 to 6,144, a multiple of 256
   * - reflectivity
     - a
     - unsigned
     - 0 to 65,535
   * - consensus
     - z
     - unsigned, 8 fractional bits (bins)
     - 0 to 6,144
   * - dual
     - u
     - two's complement, 8 fractional bits (bins)
     - -32,768 to 32,767

The depth is the first bin of the received pulse. A template of eight taps
must fit inside the 32 bins, so the depth lies in bins 0 to 24
(``MAX_START_BIN``), and 6,144 is 24 x 256.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Symbol
     - Width
     - Meaning
   * - pass count
     - P
     - 6 bits, 1 to 63
     - passes per patch, pass 0 first
   * - template
     - s[j], j = 0 to 7
     - 8 bits each, unsigned
     - pulse shape, s[j] / 256 of the peak in bin d + j
   * - background shift
     - B
     - 4 bits, 0 to 15
     - background level as a power of two
   * - penalty weight
     - rho
     - 8 bits, unsigned
     - weight of the quadratic penalty toward the consensus
   * - correction limit
     - L
     - 8 bits, unsigned
     - largest smoothing correction, in sixteenths of a bin
   * - initial reflectivity
     - a0
     - 16 bits, unsigned
     - reflectivity at the start of pass 0

Log table
~~~~~~~~~

The weight of a template tap is read from a fixed table of 64 entries,
LOG[i] = floor(32 log2(1 + i/8) + 0.5). Its contents are:

.. code-block:: text

   i  0-15:   0   5  10  15  19  22  26  29  32  35  37  40  42  45  47  49
   i 16-31:  51  53  54  56  58  59  61  63  64  65  67  68  69  71  72  73
   i 32-47:  74  75  77  78  79  80  81  82  83  84  85  86  86  87  88  89
   i 48-63:  90  91  91  92  93  94  95  95  96  97  97  98  99  99 100 101

Every entry fits in 7 bits.

Depth step
~~~~~~~~~~

Each pass visits every pixel once. For a pixel in pass p, with N =
``NUM_CANDIDATES``:

1. Start values. In pass 0 the stored state is ignored, and a = a0, z = 0,
   u = 0 are used in its place (d is not used in pass 0). In later passes
   d, a, z and u are the stored state.

2. Weights, for j = 0 to 7:

   - prod[j] = a x s[j] (24 bits)
   - idx[j] = min(63, prod[j] >> (8 + B))
   - w[j] = LOG[idx[j]] (7 bits)

   idx[j] is the ratio of the expected signal in bin d + j to a background
   level set by B as a power of two, so w[j] is a scaled log-likelihood
   ratio.

3. Candidates, c = 0 to N - 1:

   - pass 0: pos[c] = floor(c x 24 / (N - 1)), spread over the whole range
   - later passes: base = clamp((d >> 8) - floor(N / 2), 0, 25 - N), and
     pos[c] = base + c, consecutive bins centred on the current depth and
     moved inward at the ends of the range (for an even N the window holds
     one bin more below the current depth than above it)

4. Correlation and window sum:

   - corr[c] = sum over j of w[j] x h[pos[c] + j] (18 bits, at most 206,040)
   - win[c] = sum over j of h[pos[c] + j] (11 bits)

5. Penalty:

   - pass 0: pen[c] = 0
   - later passes: t = z - u (18-bit signed), e[c] = 256 x pos[c] - t,
     q[c] = clamp(e[c] >> 4, -1023, 1023), pen[c] = (rho x q[c] x q[c]) >> 10
     (18 bits)

6. Selection. score[c] = corr[c] - pen[c] (19-bit signed). The best
   candidate c* has the largest score. Among equal scores the lowest c wins.

7. Results of the step:

   - d' = 256 x pos[c*]
   - a' = (3 x a + 32 x win[c*]) >> 2 (at most 65,471)

Smoothing step
~~~~~~~~~~~~~~

The smoothing step runs along each line of the pass after the depth step of
the pixel and of its successor on the line. For the pixel at position i of
its line (i = 0 to 31), with the depth d'[i] of the depth step and the dual
u[i] of the start values:

1. x[i] = clamp(d'[i] + u[i], -32768, 32767)
2. Neighbours, mirrored at the line's ends:

   - left = x[i - 1], or x[1] when i = 0
   - right = x[i + 1], or x[30] when i = 31

3. m = (left + right) >> 1
4. k = clamp(m - x[i], -16 L, 16 L)
5. z' = clamp(x[i] + k, 0, 6144)
6. u' = clamp(u[i] + d'[i] - z', -32768, 32767)

The pixel's new state is {u', z', a', d'}. A pixel's steps read the state
written by the previous pass and the new depths d' of its own line, so the
result of a pass does not depend on the order in which its lines are
processed.

Every state that a pass writes has \|u\| at most 16 L, so x, q and u' stay
inside their clamps for every state a pass can write. Those clamps, and the
widths above, still define the result for any 16-bit state word.

Lines and passes
~~~~~~~~~~~~~~~~

Pass p runs along rows when p is even and along columns when p is odd. In a
row pass, line r holds pixels (r, 0) to (r, 31), and position i is the
column. In a column pass, line c holds pixels (0, c) to (31, c), and position
i is the row. After pass P - 1 the state of each pixel is the result.

Stream rules
~~~~~~~~~~~~

A patch is 1,024 beats in raster order, and ``hist_tlast`` ends it. A beat
with ``hist_tlast`` at pixel 1,023 completes a patch. A beat with
``hist_tlast`` at an earlier pixel discards the beats received so far for
that patch, and the next beat is pixel 0 of a new patch. A beat at pixel
1,023 without ``hist_tlast`` discards that patch and every following beat up
to and including the next beat with ``hist_tlast``. Both cases set the sticky
stream error. The stream thus realigns at the next ``hist_tlast`` whatever
the source sent before a reset or an error.

Storage
-------

Banks
~~~~~

Pixel (r, c) is stored in bank b = (r + c) mod 8 at word a = 4r + (c div 8),
which is unique within the bank.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Wrapper
     - Words
     - Contents of word
   * - histogram bank b
     - ``fakeram_256x128``
     - ``pdr_hist_bank``
     - 256
     - 2a: bins 0 to 15; 2a + 1: bins 16 to 31, bin k at bits 8(k mod 16) + 7 to 8(k mod 16)
   * - state bank b
     - ``fakeram7_128x64``
     - ``pdr_state_bank``
     - 128
     - a: {u, z, a, d}, d at bits 15 to 0

Both macros are single-ported, without a write mask. A read returns the word
as it was before a write in the same cycle. The bank feeder of each bank pair
holds the address and write-data registers and the enables. Each wrapper
holds the macro's output register and a clock gate that opens only in cycles
that access the macro. The behavioural model of each macro is the
project's own (``rtl/models``): a write replaces the word.

Skew
~~~~

The eight tiles work in lockstep at the same position i of their lines. In a
row pass tile t holds row t + 8k, and in a column pass column t + 8k, for
k = 0 to 3. In both cases tile t reaches bank (t + i) mod 8, so the eight
banks differ in every cycle and one rotation by i mod 8 joins all tiles to
their banks.

The word address of bank b at position i and line index k is:

- row pass: a = 4 (((b - i) mod 8) + 8k) + (i div 8)
- column pass: a = 4i + k

Schedule
--------

Patch phases
~~~~~~~~~~~~

1. Load. The patch arrives at one beat per cycle while ``hist_tready`` is
   high, and only histogram banks are written. The two halves of a pixel go to
   its bank in consecutive cycles. Consecutive pixels fall in different banks,
   so one 128-bit holding register serves the whole load.
2. Passes. Each pass takes 1,024 cycles: 128 slots of eight cycles for each
   tile, line index k = 0 to 3 and position i = 0 to 31 within each line.
   Passes follow each other with no gap.
3. Read-out. Once the last pass has written its last state word, the state
   banks are read in raster order and sent on the result stream, one beat per
   cycle while ``res_tready`` is high.

The load of patch N + 1 starts once the last pass of patch N has read its
last histogram word, and may overlap the pipeline drain and the read-out of
patch N. The load writes only histogram banks and the read-out reads only
state banks, so they never share a bank. The first pass of patch N + 1 starts
when both the load of N + 1 and the read-out of N have ended. Back-pressure on
either stream only delays that start.

The first pass takes no state, so no initial state is written by the load,
and the banks' state macros are not read in the first pass: the tiles
receive whatever the state path last held, and ignore it.

Slot
~~~~

In each eight-cycle slot every tile receives the histogram word 2a of its
pixel together with the pixel's state word in one cycle, and the histogram
word 2a + 1 in the next cycle. Each bank therefore serves one state read, two
histogram reads and one state write per slot, and no state read in the
first pass. The state write carries the
result of a pixel that entered the tile ``TILE_LATENCY`` cycles earlier and
is rotated back by that pixel's position. The centre holds each returned
word for a whole slot, and a write that would fall on the slot's state-read
cycle is made one cycle later.

Throughput
~~~~~~~~~~

With neither stream stalling, the interval between the first accepted beats
of consecutive patches is 1,024 read-out cycles plus P x 1,024 pass cycles
plus the drain from the last histogram read to the last state write and the
read-out's own latency up to its last beat at the port, 40 cycles in all,
since the next first pass waits for that beat. At P = 16 the interval is
17,448 cycles (bench workload, run 75) and must be at most 17,500,
so the tile's latency from input register to output register must stay under
about 60 cycles. The testbench's sustained workload prints the interval as
``FIGURE patch_cycles N``.

Configuration copy
~~~~~~~~~~~~~~~~~~

The configuration in use is held in the core's shadow registers. An apply
request is copied into them once the core runs no pass and has sent every
result: just before the first pass of a loaded patch, or at once when no
patch is loaded. An apply made during a read-out therefore completes only
after the sink has taken the last result. The patch whose first pass follows
the copy uses the new configuration, even if it was loaded before the apply. A patch whose
passes have started finishes with the configuration it started with.

Pipeline
--------

Bank read
~~~~~~~~~

A bank read takes exactly five cycles from the sequencer's address register
to the tile's input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Cycle that ends there
   * - 0
     - sequencer address register (centre)
     -
   * - 1
     - bank feeder register, beside the macros
     - address wire to the bank
   * - 2
     - SRAM input latch
     - feeder to macro pins, 50 ps setup
   * - 3
     - macro output register
     - 218 ps clock to output, 10% derate for the typical-only view
   * - 4
     - network register (centre, in the strip facing its tile row)
     - wire to the centre and three rotation stages
   * - 5
     - tile input register
     - wire from the centre to the tile

The return path is registered at the tile output, at the centre after the
wire, and at the bank feeder after the inverse rotation, and the macro writes
at the next edge. The load path is registered at the west input register, at
the bank feeder and in the macro. The result path is registered at the
state macro's output register, after an 8-to-1 bank select at the centre, and
in the east output register.

Tile
~~~~

The tile takes a pixel in two consecutive cycles on ``fwd_data``, marked by
``fwd_valid`` on the first, and returns its new state on ``ret_data`` with
``ret_valid``, exactly ``TILE_LATENCY`` cycles after its input register
captured the first word. The units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pdr_tile_input``
     - input register; assembles the 256 histogram bits and the state
   * - ``pdr_weight_gen``
     - the eight weights w[j], one a cycle
   * - ``pdr_correlator``
     - N lanes, each accumulating corr[c] and win[c] over the slot
   * - ``pdr_depth_select``
     - penalty, best candidate, d' and a'
   * - ``pdr_line_smoother``
     - smoothing step along the line, z' and u', line ends
   * - ``pdr_tile_output``
     - output register of the new state word
   * - ``pdr_tile_ctrl``
     - step strobes timed from each pixel's first word, position along the
       line, first pass

The tile counts positions itself from ``fwd_pass_start``, which comes with
the first pixel of each pass: the n-th pixel of a pass (n = 0 to 127) is at
position n mod 32 of line index n div 32.

The tile's ``rst_n`` is synchronous to ``clk`` and the tile registers it once
(``reset_n``) for its own control. Its outputs behave as follows from the
first rising edge of ``clk`` at which ``rst_n`` is low, whatever state the
tile was in before, including none at power-up:

.. list-table::
   :header-rows: 1

   * - Output
     - From the first edge of a reset
   * - ``ret_valid``
     - 0 after that edge and after every edge while ``rst_n`` is low, and 0
       after the edge at which ``rst_n`` is first sampled high again; it
       then rises only with a pixel's result
   * - ``ret_data``
     - undefined until the first result, and read only with ``ret_valid``
   * - ``scan_out``
     - the last register of each chain, defined only in shift

``ret_valid`` therefore clears on the pin reset as well as on ``reset_n``.
Release 1.4 and earlier cleared it on ``reset_n`` alone, so that for one
cycle after the first edge of a reset it held the value computed before the
reset, unknown at power-up. The tile's four-state reset check holds the
tile to this table for ``ret_valid``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 0.9375 ns
     - 10 ns
     - tiles, banks, network, sequencer, streams, shadow configuration
   * - ``ahb_hclk``
     - 4.0 ns
     - 10 ns
     - AHB-Lite slave, staged configuration, patch count

The two clocks are asynchronous. ``rst_n`` is asserted asynchronously and
leaves reset through a two-stage synchronizer followed by registered stages,
so every tile leaves reset in the same cycle and the tile's own ``rst_n`` is
synchronous. ``ahb_hresetn``, asserted and released as the interface's port table
gives (Renfrew-PDR interface, Top ports), resets the fabric registers
directly. Every flip-flop except
the two synchronizer stages has a synchronous reset or none, since no ASAP7
scan flip-flop has an asynchronous reset.

Core clock tree
~~~~~~~~~~~~~~~

The core clock reaches 29,649 registers: 2,858 in each tile, behind the
tile's clock pin, and 6,785 in the top, with the sixteen SRAMs. The tree is
designed from where these sinks stand, and the tree builder only fills in the
leaves below each branch. Its figure of merit is the mean insertion delay at
SS over all registers, since the chip pays the derates on that latency in
hold buffers and in the margin of every path that leaves the macro. The
bound is 380 ps at SS, against 594 ps for the tree that the tree builder
built alone from a pin on the west edge (flat timing on run 21).

Sinks and branches
^^^^^^^^^^^^^^^^^^

A clock gate belongs to the branch in which the centre of its registers
stands, an ungated register to the branch in which it stands itself. The
edges are the memory cluster's outer edges and the state bank columns' outer
edges; between the columns, the network strips beyond the columns' ends are
branches of their own, and inside the cluster each other sink goes to the
nearest pair of histogram banks. Counts below are from the routed top of
run 43. Which branch a gate joins follows the placement of its registers,
so a gate over widely spread registers makes its branch late. In release
1.2 the stream input's write holding register, 128 registers behind one
gate, spread over most of the west strip; in the first layouts of release
1.3 its centre fell into the outer west pair's branch, whose latest load it
became by 90 ps. It now has a fence of its own (section top).

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Place (x, um)
     - Tap
   * - centre
     - state data gates, state banks with their macro gates, sequencer,
       result select: 1,306 registers, 8 SRAMs
     - 241 to 331
     - at the root
   * - network strips
     - the network and return registers of a tile row and, in the north,
       the shadow configuration: 1,197 registers (north) and 1,037 (south),
       behind 8 gates each
     - 258 to 314
     - north from the mouth, south from the root (23 and 66 um away)
   * - four bank pairs
     - a pair of histogram banks with their feeders and output registers:
       546 to 562 registers, most behind 8 gates, 2 SRAMs each
     - 138 to 241, 331 to 433
     - 69 to 154 um from the root
   * - west strip
     - the stream input's control and holding register, the AHB-side
       configuration crossing, the reset synchronizer: 171 registers
     - 0 to 138
     - 171 um from the mouth
   * - stream input
     - the 258 registers that capture ``hist_tdata``, behind one gate, and
       the register of ``hist_tready``, at the west edge
     - 0 to 5
     - 340 um from the mouth
   * - east strip
     - the result entries and their output registers: 599 registers, most
       behind 8 gates
     - 433 to 552
     - 334 um from the mouth
   * - four tile pairs
     - the clock pins of tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7, on M5 at
       the band's edges (y = 179.0 and 42.9 um), at x = 154.8, 248.7, 303.6
       and 397.5 um
     - 155 to 398
     - midway between the two pins, 47 um from each; 74 um from the mouth
       (north) and 139 um from the root (south)

Pin and trunk
^^^^^^^^^^^^^

The clock pin stands on the north edge in the 8 um channel between tiles 1
and 2, on the centre line (x = 275.9 um, M5). The trunk runs 43 um down the
channel, which has no rows, to its first buffer, the mouth, where the
channel enters the band (y = 176 um), and 65 um on to the root buffer at the
band's centre (y = 111 um). With the pin on the west edge, where it stood
first, the root was 276 um from the pin and the east strip 552 um. The sinks
lie nearly symmetric about the centre line, so the longest way from the pin
falls to 390 um (the stream input and the east strip). The west edge keeps
the stream input and AHB-Lite, as the requirements place them. The fabric
clock ``ahb_hclk`` stays on the west edge beside its 191 registers, and the
tree builder builds its tree alone.

Every buffer of the trunk and the branches is a ``BUFx16f_ASAP7_75t_L``,
and a stage drives at most 100 um of wire. The clock cells are LVT, which
are a fifth faster than RVT, at a leakage that the top's own power does not
notice (the top's cells leak 0.04 mW at the typical corner). With the
platform's M5 values (19.3 ohm and 0.172 fF a micron) a stage of 100 um
takes about 52 ps at SS and 36 ps at FF: the wire part, 17 ps, is the same
at both corners. A clock gate is an
``ICGx3_ASAP7_75t_L`` placed at the centre of its own registers, so that the
distance lies in its enable wire and not in its leaves. A tap has no tree
of its own: it drives its branch's clock gates directly and one buffer at
the centre of the branch's ungated registers, and the tree builder builds
only the trees below these, with x12 cells only at their roots. A gate that
clocks one memory alone drives the memory's clock pin directly. Where a
tap's load comes earlier than its latest load (a memory's gate aside, see
below), delay buffers go right below it, on a gate's output, so that they
toggle only while the gate is enabled.
A tree over the taps would have padded the earlier loads with delay that
toggles in every cycle, and the tree builder then resized the gates' trees
to larger, faster cells. The stream input's branch takes the gate of the
stream's input registers and the ungated stream port registers, such as
``hist_tready``'s, which stand at the west edge.

The mouth drives the branches that run along the band's north edge: the
end strips and the stream input, which pass north of the keep-out
(y > 140 um) and of the memories (y > 155 um), the north network strip and
the north tile pairs. The root drives the centre, the four bank pairs, the
south network strip and the south tile pairs. A
tile pair's tap stands midway between its two pins, so both pins of a row
lie at the same depth. One tap for a row of four put the outer pins a stage
deeper than the inner ones, 59 ps apart (design review, core clock tree).

Balance
^^^^^^^

A tile's registers are counted at the pin's arrival plus the tile's own
insertion delay, midway between the minimum and maximum clock tree paths of
its timing view at the transition that reaches the pin: 148 ps at SS and
83 ps at FF at 20 ps for the gated tile of release 1.2 (149 and 85 ps
before).

The aim is the south tile pairs. They are the deepest sinks: their tap is
139 um from the root, their registers sit behind the tile's own tree, and
three quarters of all registers lie in the tiles. On the placement estimate
of run 66 the south pairs come at 382.7 ps at SS and 231.0 ps at FF at
1.067 GHz, whose tile is release 1.4's with its tree on RVT buffers, and at
356.0 and 221.1 ps at 1.2 GHz, whose tile tree is on LVT buffers. Every
other branch gets delay buffers (``BUFx4_ASAP7_75t_R``, about 35 ps at SS
and 20 ps at FF each) ahead of its first stage, in the number that leaves
the least error at the worse of SS and FF. A wire takes the same time at
both corners and a cell about 0.6 times as long at FF, so a branch of long
wires that is balanced at SS comes late at FF, and neither corner alone can
be the target. A branch within 20 ps of the aim takes no buffer, since
delay on the tiles' branches moves the mean over all registers nearly as
much, and later rounds correct only the branches that took buffers in the
first. A branch that the estimate reads later than the aim takes none: the
stream input at 1.2 GHz (367.4 ps), whose 340 um chain runs on M6 and M7
once routed and came 45 ps earlier there. Release 2.0 aimed at the latest
estimate, which at 1.2 GHz was that stream input, so every branch of that
grade carried 11 ps of padding that the routed top did not need.

The padding that remains, branch by branch, on the routed tops of run 68:
delay buffers ahead of the branch's chain and right below its tap's loads,
and the branch's natural arrival on the placement estimate before any
padding (SS, ps).

.. list-table::
   :header-rows: 1

   * - Branch
     - 1.067 GHz ahead, below
     - natural
     - 1.2 GHz ahead, below
     - natural
   * - ``centre``
     - 2, 33
     - 316.9
     - 0, 59
     - 345.9
   * - ``east_strip``
     - 1, 13
     - 367.1
     - 1, 9
     - 353.1
   * - ``network_north``
     - 5, 5
     - 213.4
     - 4, 4
     - 209.1
   * - ``network_south``
     - 3, 5
     - 281.0
     - 2, 4
     - 281.3
   * - ``pair_0``
     - 0, 6
     - 357.5
     - 0, 6
     - 358.3
   * - ``pair_1``
     - 2, 4
     - 294.2
     - 1, 3
     - 295.7
   * - ``pair_2``
     - 2, 3
     - 292.2
     - 1, 4
     - 293.7
   * - ``pair_3``
     - 1, 5
     - 341.6
     - 0, 6
     - 350.5
   * - ``stream_input``
     - 1, 2
     - 363.9
     - 0, 2
     - 367.4
   * - ``tiles_north_east``
     - 3, 0
     - 288.1
     - 3, 0
     - 261.2
   * - ``tiles_north_west``
     - 3, 0
     - 291.1
     - 3, 0
     - 263.8
   * - ``tiles_south_east``
     - 0, 0
     - 382.1
     - 0, 0
     - 355.3
   * - ``tiles_south_west``
     - 0, 0
     - 382.7
     - 0, 0
     - 356.0
   * - ``west_strip``
     - 2, 4
     - 308.3
     - 1, 5
     - 313.3

Below a tap, delay buffers go right below each load that comes earlier
than its latest load, with one exception: a gate that clocks one memory
alone takes no delay and sets no aim, so that the memory is clocked one
leaf tree (an x12 root and a leaf, about 30 ps at SS and 18 ps at FF)
ahead of the registers that write it, and at most by what the tap's padding
would have added. A memory input holds 50 ps after the edge, against a
feeder's clock-to-output of about 20 ps at FF. Padded level with their
feeders, as in release 2.0, the memory inputs took 2,672 hold buffers at
1.067 GHz and 3,091 at 1.2 GHz. The write paths, from registers beside the
pins into a 50 ps setup, lose the advance out of about 600 ps of slack, and
the read, 218 ps to the output on a five-cycle path, gains it.

A branch's ungated registers hang below one buffer at their centre, and
those more than 60 um from it below a second buffer at their own centre.
Without the second buffer a tile's input registers at the band's south
edge hung 105 um below their bank pair's buffer and came up to 93 ps after
the branch's mean at SS, and a scan chain's end among them missed the port
window.

The router's extraction of the routed top reads the long branches earlier
than the estimate, because their wires run on M6 and M7. The ECO stage
therefore balances the branches once more on the extraction, toward the
mean over all registers at both corners, by adding or taking out whole
delay buffers, and routes those changes before anything else is repaired.
The stream input's branch takes the count that leaves it earliest at FF
while its mean stays within half the port window at both corners (23.4 ps
at 1.067 GHz, 20.8 ps at 1.2 GHz), because the stream's inputs count their
hold budgets from the mean at FF. Moved to 12 ps after the mean at FF, as
in release 2.0 at 1.2 GHz, its 256 inputs took 1,352 hold buffers.

Port registers and hold
^^^^^^^^^^^^^^^^^^^^^^^

The port registers sit in the stream input, west strip and east strip
branches, and the scan chains' first and last registers wherever the chains
end. The specification holds each within 5% of the period of the mean over
all registers at SS, TT and FF, and the release within three quarters of
that (35.2 ps at 1.067 GHz, 31.2 ps at 1.2 GHz). The ECO stage balances
single port registers to 0.6 of the window at SS and FF in two routed
rounds: an early register gets a delay buffer on its gate or leaf net, and
a late one takes its clock from higher up. Every way up its leaf tree, to
another leaf of its gate and, for an ungated register, to any ungated leaf
within 60 um is tried on the placement estimate, with a buffer of the
register's own beside it where the upper driver is over 15 um away, and
the way that leaves the register nearest the mean at the worse corner is
kept, unless it moves another sink of the upper net by over 10 ps. A
session of its own then checks every port register at SS, TT and FF on the
extraction and fails the build outside three quarters of the window. The
flow's extraction reads long clock wires up to 5 ps earlier than the
sign-off's: on release 2.0's 1.2 GHz top it gives +31.0 ps at FF where the
sign-off gave +36.2 ps, which the balance at 0.6 of the window leaves room
for.

An input's hold check starts at the reference register's early arrival and
ends at the capturing register's late arrival, with no common path credited,
so the 5% derates cost about a tenth of the latency at FF: 22 ps for a
222 ps tree, against 34 ps for run 21's 341 ps. With the port's driver
(17 ps), the register's hold time (7 ps) and the uncertainty (8 ps), an
input at the mean misses hold by about 20 ps at FF before repair. The
stream input's branch, whose 340 um of wire does not speed up at FF, is as
early at FF as half the window at SS allows: at 1.2 GHz it takes no delay
buffer, at 1.067 GHz one, without which it would be 50 ps early at SS.

Between branches, a path is launched and captured on clocks that share the
trunk and, for most, the root. Their skew and the derates on the rest of
both clock paths are repaired by hold buffers where a path is shorter than
both. Scan shift runs the same tree at 10 ns, so setup is trivial there.
Chains are ordered by clock gate within short stretches of their columns,
so most links stay inside one gate's leaves. Where a chain leaves a tile,
the lockup latch (transparent while the clock is low) holds the bit for
half a period.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - apply request
     - fabric
     - core
     - two-stage synchronizer, level
   * - apply acknowledge
     - core
     - fabric
     - two-stage synchronizer, level
   * - patch done request
     - core
     - fabric
     - two-stage synchronizer, level
   * - patch done acknowledge
     - fabric
     - core
     - two-stage synchronizer, level
   * - configured, busy, stream error
     - core
     - fabric
     - two-stage synchronizer each, single bits
   * - staged configuration
     - fabric
     - core
     - held stable while the apply request or acknowledge is high, copied
       by the core under the synchronized request

Both handshakes are four-phase on levels. The requesting side raises its
request, the responding side acts and raises its acknowledge, the request
falls, and the acknowledge falls. The responding side answers any request
that it finds high, also directly after its own reset. The requesting side,
after its own reset, waits for the acknowledge to be low before it raises a
new request. A reset of either side alone therefore never leaves a handshake
stuck. Each crossing is bounded in the constraints by ``set_max_delay`` with
its hold check cut.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop except the first two stages of each reset
synchronizer. Chains are stitched by location after the first global
placement. The tile has two chains. At the top, core chain t (0 to 7) runs
through a share of the top's core flip-flops and then through both chains of
tile t, with a lockup latch where it leaves the tile; chain 8 holds the
fabric flip-flops. Clock gates are ICG cells behind ``pdr_clock_gate``, with
the test enable on ``scan_en``. At the top, the macro clock, the macro
output, network and feeder registers are gated by the sequencer's per-bank
read and write strobes, delayed to each stage. The tile's gates follow its
schedule, as below.

Tile clock gating
~~~~~~~~~~~~~~~~~

A tile spends eight cycles on each pixel, and most of its registers hold a
value for one step of that pixel. Every register group that loads in a small
share of the cycles stands behind a clock gate whose enable is a step strobe
of the schedule: ``in_valid`` in cycle 0 of a pixel, the cycle after
``fwd_valid`` marked its first word, and ``pixel_cycle[k]`` in cycle k. With
13 candidates and a ``TILE_LATENCY`` of 32, the strobes run to cycle 31.
Where no pixel arrives (a stall of the source, the end of a pass or a gap
between patches), no strobe rises and the gated groups hold their values.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Enable
     - Release 1.1
     - Read by
   * - input word
     - ``in_data[127:0]`` (128)
     - ``fwd_valid`` or ``in_valid``
     - every cycle
     - histogram halves in cycles 0 and 1
   * - input state
     - ``in_data[191:128]`` (56 in use), pass flags (2)
     - ``fwd_valid``
     - every cycle
     - pixel state and position in cycle 0
   * - pixel state
     - depth, reflectivity, consensus, dual (56), position and first-pass
       flags (8)
     - ``in_valid``
     - held
     - steps from cycle 1 on
   * - candidate base
     - candidate base, penalty offset (19)
     - ``pixel_cycle[1]``
     - held
     - penalty units, lanes
   * - slot 2, slot 3
     - reflectivity, base, dual and line flags (40 each)
     - ``pixel_cycle[8]``, ``pixel_cycle[16]``
     - held
     - the next slot stage, the result
   * - best-candidate tree, level L (1 to 4)
     - scores, window sums, indices (238, 136, 68, 15)
     - ``pixel_cycle[13 + L]``
     - every cycle
     - level L + 1, the result
   * - result
     - new position and reflectivity (21)
     - ``pixel_cycle[18]``
     - every cycle
     - smoother pending group in cycle 19
   * - smoother pending, current
     - line values and the pixel's fields (55, 71)
     - ``pixel_cycle[19]``, ``pixel_cycle[27]``
     - held
     - smoothing stages
   * - smoothing stages
     - half difference, correction, new consensus (43)
     - any of ``pixel_cycle[30:28]``
     - every cycle
     - the state word in cycle 31
   * - output
     - ``ret_data`` (64)
     - ``pixel_cycle[31]``
     - held
     - the top
   * - correlator lanes
     - bin index, bin count, product, score, window sum (858)
     - any of ``pixel_cycle[13:3]``
     - every cycle
     - tree level 1 in cycle 14
   * - penalty units
     - distance to penalty (226)
     - any of ``pixel_cycle[12:2]``
     - every cycle
     - lanes in cycles 7 to 13
   * - weight pipeline
     - template tap to table index (66)
     - any of ``pixel_cycle[10:0]``
     - every cycle
     - weights in cycles 4 to 11
   * - histogram buffer, weights
     - 512, 7
     - ``in_valid``, ``pixel_cycle[1]``, ``pixel_cycle[3]``, cycles 4 to 11
     - gated
     - lanes

A held group keeps the strobe that loaded it in release 1.1, now on its
clock, so its values are those of release 1.1 in every cycle. A group that
loaded in every cycle now loads only while the pixel that will read it is in
the step that writes it, and every read that reaches the result falls in the
next step of the same pixel. The values that reach ``ret_data`` are
therefore those of release 1.1 for pixels whose first words are at least
eight cycles apart, as the interface requires (eight cycles within a line,
any longer gap after position 31). The pixel read of the smoother's current
group in cycle 27 takes the successor's pending values only when the
successor follows exactly eight cycles later, in both releases.

The lanes, penalty units and weight pipeline are busy in every cycle of a
pass, since their windows overlap from one pixel to the next. Their gates
save only while no pixel is in flight, between patches and in stalls (about
a tenth of the workload's cycles), and hold their operands there, where the
free-running lanes kept counting and accumulating.

Registers left free-running are the schedule itself (``in_valid``,
``cycle_delay``, ``phase_count``, ``weight_load``), ``reset_n``,
``ret_valid`` and the configuration pins (100 bits with the initial
reflectivity), whose values change only at the configuration copy, for
which the tile has no strobe. These are also the only registers with a
reset, so no gated group depends on a reset that its gate would hold off.

After reset no strobe is high, so no gated group loads until the first
pixel, and each loads before it is read. In scan shift ``scan_en`` opens
every gate. In capture the gates follow their enables. The enables come from
registers of the schedule, except those of the input word and input state,
which come from the ``fwd_valid`` pin within the input budget.

A gated register's clock arrives one gate later than a free-running one's
unless the tree builder balances them. The tile's view gives the top the
insertion delay that the layout reaches, and the top's tree reads it from
the view (core clock tree).

Floorplan
---------

The floorplan below is the first one. Its sizes are recomputed from each
synthesis and recorded with the runs.

Tile
~~~~

The tile is a 2:1 rectangle at 58% utilization of its synthesized cells. The
first estimate of 27,000 cells gave about 113 x 57 um; at RTL freeze the tile
had 13,003 cells and a die of 85.86 x 42.93 um. The clock gating of
release 1.2 removed the load-enable multiplexers: the tile now has 12,683
synthesized cells, and its die is 85.32 x 42.66 um (core 83.16 x 40.50 um),
routed on M1 to M6. All its ports, the clock included,
lie on M5 in the half of one long edge that faces the die's centre line.
Power uses the M1 and M2 rails and straps on M5 and M6, with the supply pins
on M6. Its port budgets allow 60% of the period outside the tile, since the
top spends its cycle on the wire.

Top
~~~

The top's die is 551.72 x 221.40 um (2.49:1), and its core fills the die.
Tiles 0 to 3 stand in the north row and tiles 4 to 7 in the south row, west
to east, with 8 um channels. West tiles are placed R0 (north) and MX
(south), east tiles MY and R180, so that every tile's ports face the band.
The middle band is 136 um tall, grown from the 120 um first planned for the
crossing wires of the memory cluster. The die's width is set by the band
west of the centre line: the west strip (45 um), a 5 um margin, the
keep-out (84.24 um, whose width follows from the die's area), a 4 um gap
and the cluster's west half of 137.6 um.

The memory cluster is arranged from the wires that it has to carry
(section band wiring). Its centre, 56 um wide, holds the rotation stages,
the sequencer and the shadow configuration. Only 18 um of it lies west of
the centre line and 38 um east of it, because the west half of the band is
bounded by the keep-out while the east half has room. Beside the centre
stand two columns of four state banks, pins toward the centre (MY on the
west, R0 on the east), 0.48 um apart, with their registers on the centre
side. Outside those, 3 um away, stand the inner pairs of histogram banks
(R180 and MX), then a 13 um gap, then the outer pairs (MY and R0). The
two banks of a pair face a 10 um feeder channel that holds their feeders,
write and output registers. The gaps between the memory columns hold no
cell rows, so that the wires crossing the cluster pass there. The cluster
spans 138.2 to 433.4 um.

.. list-table::
   :header-rows: 1

   * - Part
     - West (x, um)
     - East (x, um)
   * - outer pair, channel
     - 138.2 to 181.7, 155.0 to 165.0
     - 390.0 to 433.4, 406.8 to 416.7
   * - gap, no rows
     - 181.7 to 194.7
     - 377.0 to 390.0
   * - inner pair, channel
     - 194.7 to 238.1, 211.4 to 221.4
     - 333.6 to 377.0, 350.3 to 360.3
   * - state column
     - 241.2 to 257.9
     - 313.8 to 330.6
   * - centre
     - 257.9 to 275.9
     - 275.9 to 313.8

The placer keeps these registers inside fences:

* In each feeder channel, the output registers beside the pair's read pins,
  in the part of the channel level with them (the lowest 37.3 um for the
  outer pairs, the highest for the inner pairs), and the write data,
  address and enable registers with the feeders' registers in the rest.
  Each fence also holds every cell whose nets reach only its registers and
  the pair's two memories, such as the inverters behind the flops' inverted
  outputs on the write data.
* The network's registers of the north tiles, with the return registers
  that receive from them and the shadow configuration, in the strip between
  the state columns' north end and the north tile row (y = 154.8 to
  178.7 um, x = 257.9 to 313.8 um); those of the south tiles in the strip
  below the columns (y = 42.7 to 67.0 um). Each strip also holds the cells
  that stand only between its registers and its tiles, and leaves a 6 um
  lane on the centre line free for the clock: the trunk and the mouth in
  the north, the south tile pairs' branches in the south. Buffers that
  repair adds to the strips' nets join no fence.
* The write holding register of the stream input, with its clock gate, in
  a 20 um square north of the keep-out's east end (x = 114.2 to 134.2 um,
  y = 141.6 to 161.6 um), where the write data leave for the feeders.
* The stream input's control and the AHB-Lite slave in the west strip.

Band wiring
^^^^^^^^^^^

Only M6 crosses a memory horizontally, since the memories block M1 to M4
and M5 and M7 run vertically, and the power grid's vias from the memories'
M5 straps to the M8 straps cut M6 under every M8 strap. At the flow's 25%
reduction the band offers about 11 M6 tracks a micron of height over a
memory, and about 45 on M2, M4 and M6 together beside it. A vertical cut
through the band meets about 3,000 to 3,200 tracks over a state column or
a histogram bank, against 5,600 to 6,200 in a gap or a channel. The wiring
table of the release 1.3 run record counts, for each cut, the nets with
pins on both sides, and for each feeder channel and the centre the nets
that leave it. No full cut carries more than two thirds of its tracks, so
the band's total is not what overflows; the overflow of release 1.2 sat at
local crossings:

* A feeder channel's ends. The channel's registers were fenced by name,
  but the inverters between the write data flops and the memory pins were
  not, and the placer kept them beyond the channel's ends. Each of the 256
  write bits of a channel then crossed an end twice: 553 nets left the inner
  west channel southward against 463 tracks across its end, and 572 the
  outer west channel northward against 460. With those cells fenced, the
  ends carry 100 to 300 nets.
* The centre's south edge. Unfenced, most of the 1,536 network registers
  stood below the state columns, and the centre's south edge overflowed
  (608 tracks before repair in a trial with the channels fenced alone).
  The strips hold each row's registers on the side of its tiles.
* Over the inner pairs and the state columns at the height of the outer
  pairs' read pins, where the outer pairs' 256 read wires each cross on M6.
  The 13 um gap beside each outer pair, which has no rows, gives them about
  580 vertical tracks in which to spread before they cross.

The arrangement does not reach zero. The busiest cut of release 1.3 is the
one over the west state column (1,882 nets against 3,016 tracks, 568 of
them above the cluster against 981 tracks), where the north strip's wires
to the west tiles pass, and the global route's remaining overflow sits
there and at the clock's root.

The bank read from the farthest bank grows by about 20 um on the east side,
where the outer pair's channel moves from 116 to 136 um from the centre
line, and the network register stands up to about 50 um further toward the
tile rows. The west side keeps its distances.

The TSV keep-out of the stacked SPAD die, 4% of the die (84.24 x 57.78 um),
lies west of the cluster, centred vertically in the band. It is a hard
placement blockage, and every routing layer of the kit, the bump layer above
M9 included, is blocked over it. The west strip is 45 um wide and holds the
input and AHB-Lite logic. The result output stands at the east edge, in the
118 um between the cluster and the die's edge. Signals use M1 to M7. Power
runs on M8 and M9 from bumps at most 40 um apart outside the keep-out,
joined to the cell rails, to the macros' M4 pins by M5 straps and to the
tiles' M6 pins, and stops at the keep-out. The 3% static drop per rail is
shared as 1% inside the tile and 2% in the top's grid.

The cell rails on M1 and M2 take their supply from the M5 straps through
via stacks. The straps run in pairs every 5.4 um, so each rail meets a strap
of its own net every 5.4 um, and a via is as wide as its strap (0.12 um).
A piece of rail of length L therefore holds at least
floor((L - 0.12) / 5.4) vias wherever it lies, one from 5.52 um and two from
10.92 um. Every piece that carries cells must be fed by at least two vias,
so that no group of cells hangs on a single via. The rows cut short by
macros on both sides are shorter than 10.92 um: the feeder channels of the
histogram bank pairs (7.78 and 7.83 um), and the three rows in the mouth of
each channel between tiles (5.78 and 5.83 um), which the taps' halo cut at
the tiles. The channel mouths hold no rows, like the channels themselves.
Each feeder channel's rows get one more strap of the rail that the pitch
reaches only once, where it lies farthest from the other straps and at
least 1.2 um from them. In release 2.0 the piece between u_hist_bank2 and
u_hist_bank3 just above the pair (y 153.63 um) carried 25 cells on one via
and held the top's worst static drop, 1.46% on VDD (run 62). The routed top
is held to the rule by ``make check-rail-vias``.

The core clock enters on the north edge between tiles 1 and 2 and is
distributed from the band's centre, as the section on the core clock tree
derives.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a fix found after the base layers are
frozen can be made by changing metal alone. A late fix in this design is
most likely a changed condition on a control signal (a valid, a strobe, a
reset term or a configuration decode), sometimes with one more state bit, a
select between two existing signals or a constant. Such a fix needs up to
four two-input gates, at most one flip-flop, a multiplexer, an inverter,
a delay cell where a new path is short and a buffer where its wire is long.
The spares come in groups, and one group holds one such fix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use
   * - ``flop`` (``hflop`` on ``ahb_hclk``)
     - DFFHQNx1, RVT
     - 1
     - an added or changed state bit, clocked by its group's clock
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1, LVT
     - 2 each
     - changed conditions, with the inverters any two-input function
   * - ``and2``, ``or2``
     - AND2x2, OR2x2, LVT
     - 1 each
     - a term added to an existing condition in one cell
   * - ``ao22``
     - AO22x1, LVT
     - 1
     - a multiplexer, with one inverter for the select
   * - ``inv``
     - INVx2, LVT
     - 2
     - polarity, select
   * - ``buf``
     - BUFx4, LVT
     - 1
     - the wire that a fix lengthens
   * - ``delay``
     - HB1xp67, LVT
     - 1
     - hold on a short new path, such as into a used spare flip-flop
   * - ``tiehi``
     - TIEHIx1, RVT
     - 1
     - a constant 1 for a fix
   * - ``tielo``
     - TIELOx1, RVT
     - 2
     - hold the group's 21 inputs low (11 and 10)

A group is one run of 15 cells, 5.02 um long, in one row (1.36 um2). The
outputs are left open. The gates take LVT, the design's middle flavour,
because a fix usually lands on a path that is already timed, while the SLVT
share stays as it is. The flip-flop takes RVT like the design's own
registers and is a sink of the clock tree from the start, so that a used
spare flip-flop is already balanced with its neighbours and needs no clock
wiring. Its kind names its clock, so that a change cannot map a core
register onto a fabric spare. A fix that needs more than one group holds
takes the next group, and the distance rule below then bounds it.

Spare cells are fixed and marked so that no optimisation, repair, resizing
or removal touches them or the low ties' nets. The flip-flops are the
exception: the tree builder must reach their clock pins, and with their data
input tied and their output open they lie on no timed path. The spare
flip-flops are scan flip-flops' plain twins and stand outside the scan
chains, since a chain is stitched by location from the scan flip-flops
alone. An ECO therefore changes neither the chains' order nor their
length. A used spare flip-flop is not scan-tested, it has no reset of its
own (a bit that must reset takes an AND2 with the reset), and an ECO that
uses one says so.

Placement
~~~~~~~~~

The spares are placed by the placement stage of each level and are fixed
before the clock tree and routing. The tile places them before the placer
runs; the top places them after the first placement by wire length, before
the placement for timing. A group's place is found by query: the nearest
free run of sites to its grid point, searched a site at a time along the
row and then in the rows within 20 um, clear of fixed cells, macros,
blockages and other fences, and inside its own fence where it has one. The
stage fails if no run is found.

In the tile, sixteen groups stand on a 4 x 4 grid over the core, so that
no point of the core lies further than about 16 um (in x plus y) from a
group, and the second group within about 26 um. At the top the groups
stand where the logic that a late fix most likely touches stands:

.. list-table::
   :header-rows: 1

   * - Where
     - Groups
     - Flip-flop clock
   * - sequencer, the centre between the state columns (2 x 2)
     - 4
     - ``clk``
   * - AHB-Lite slave, inside the west fence, over the middle 80% of its
       registers
     - 2
     - ``ahb_hclk``
   * - stream input's control, inside the west fence, likewise
     - 2
     - ``clk``
   * - each network strip, inside its fence
     - 1 each, 2
     - ``clk``
   * - each feeder channel's write fence, inside the fence
     - 1 each, 4
     - ``clk``
   * - result path, over the middle 80% of its registers
     - 2
     - ``clk``
   * - band east of the cluster, which the wiring table shows nearly free
     - 2
     - ``clk``

No group stands on the centre's clock lane or over the west state column,
whose crossing is the band's busiest (section band wiring). The tile holds
240 spare cells (21.7 um2, 0.6% of its core) and the top 270 (24.4 um2).
They count in each level's cells, utilization and power.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change may redraw V1 to V9, M2 to M9 and the bump layer. Every
layer below V1 is frozen: the wells, fins, gates, gate cuts, active,
implants and threshold layers, the local interconnect, V0, M1 and the
cells' boundary. The cells' pins lie on M1 and the router's lowest signal
layer is M2, so every new connection to a spare is made from M2 through V1.
Some of the kit's cells, the spare flip-flop among them, also draw M2 and
V1 inside; those shapes stay as drawn because no instance changes. The
change routes only its own nets, so the supply grid and the bump layer stay
as they are even though they lie in layers that may change.

An ECO is written as a list of connections: for each new gate, its kind,
the net on each input (named, or as the net now on a given pin) and the
pins that its output takes over. A cell of the base is named, or found as
the one driver or the one load of the net of a port, a pin or a net,
optionally of a given cell type, so that a change can avoid the names that
synthesis and the router's repair give, which differ between grades and
layouts. The ECO stage of a level reads the routed
database of the base and that list. It maps each new gate in turn onto the
nearest free spare of its kind, measured from the centre of the pins that
the gate connects, and fails if none lies within 30 um in the tile or 80 um
at the top. It then takes the spare's listed inputs off their tie, connects
them, moves the listed pins to the spare's output, and routes again only
the nets whose pins changed. It adds, removes, moves, resizes and swaps no
instance. The stage writes the new database, DEF, netlist, parasitics, GDS
and timing views, and fails on each of these:

* a query that finds no cell or more than one,
* an instance list (name, cell, place and orientation) that differs from the
  base's,
* an XOR of the frozen layers of the base's and the new GDS that is not
  empty, or a frozen layer that every cell library draws and that is empty,
* a netlist that the equivalence tool does not prove equal to the changed
  RTL,
* a kind with no free spare within the allowed distance,
* a violation left by detailed routing, or negative setup or hold slack at
  either corner on the extracted wires.

The equivalence step leaves the scan outputs out of both designs, since
only the stitched netlist drives them, and holds ``scan_en`` at 0 in both. At
the top the equivalence tool compares each tile and each memory as a black
box at its pins. The top's chains run through the tiles, so the stitched
netlist drives each tile's ``scan_in`` from a chain, while the RTL ties it
to 0. The comparison therefore ties the tiles' ``scan_in`` pins to 0 in its
copy of the netlist as well. This hides no function, because the tile's own
proof shows that a tile reads neither ``scan_in`` bit while ``scan_en`` is
0. Every other pin of every tile and memory is compared, and the chains
themselves are covered by the scan shift simulation. The top's ``scan_in``
ports stay in both designs, where nothing reads them while ``scan_en`` is 0.

A change is signed off like the base: the whole sign-off of its level, on
the new layout against the resynthesized RTL, with the base's routed
layout named as the frozen reference, the project's four-state, scan
shift and flat timing checks, and the upper level's sign-off on the new
views and GDS with its own layout unchanged. Should the upper level fail,
the change goes back to the block, since the upper level's layout stays
frozen.

Speed grade 1.2 GHz
-------------------

The block is built in two speed grades from the same RTL: the 1.067 GHz
grade (levels ``pdr_tile`` and ``pdr_top``) and the 1.2 GHz grade (levels
``pdr_tile_1200`` and ``pdr_top_1200``), one eighth of the LPDDR5X-8533 and
LPDDR5X-9600 data rates. The 1.2 GHz grade is a drop-in for the other. The
tile and top outlines, every port, the pin order, the keep-out, the band's
arrangement, the partitions, the spare cells, the threshold voltages that
each level may use, the corner, derates and uncertainties, the fabric clock and the scan shift rate
are the same, and so are the latencies: the five-cycle bank read, eight
cycles a pixel in the tile and 17,448 cycles a patch (14.5 us at 1.2 GHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.067 GHz
     - 1.2 GHz
     - Rule
   * - core period
     - 937.5 ps
     - 833.3 ps
     - one eighth of the memory data rate
   * - histogram stream, outside the block
     - 420.0 ps
     - 373.3 ps
     - 44.8% of the period
   * - result stream, outside the block
     - 375.0 ps
     - 333.3 ps
     - 40% of the period
   * - AHB-Lite, outside the block
     - 2.0 ns
     - 2.0 ns
     - half the fabric period
   * - tile ports, outside the tile
     - 562.5 ps
     - 500.0 ps
     - 60% of the period
   * - core scan ports in ``func``
     - 234.4 ps
     - 208.3 ps
     - 25% of the period
   * - port registers' window
     - 46.9 ps
     - 41.7 ps
     - 5% of the period
   * - bound on a crossing
     - 937.5 ps
     - 833.3 ps
     - one core period
   * - fabric periods a core period
     - 4.27
     - 4.80
     -
   * - memory estimate, 256x128 / 128x64
     - 3.0 / 1.5 mW
     - 3.375 / 1.6875 mW
     - scaled with the clock

Each grade has its own functional constraints, which set the period and the
stream budgets and read the rules that both grades share. Scan shift is
timed at 10 ns in both. Both crossings' synchronizers keep two stages: at
the higher ratio a request still takes two core cycles to be seen in the
core and two fabric cycles on the way back, and the staged configuration
is still held for the whole handshake.

Closure of the grade
~~~~~~~~~~~~~~~~~~~~

Timed at 833.3 ps, release 1.4's placed tile misses setup by 49 to 126 ps in
its datapath units (selection, correlator, weights, smoother, output), and
each of these paths is 700 to 800 ps of cells with under 10 ps of wire.
The grade therefore synthesizes each level at its own period. The tile's
netlist grows from 12,683 to 13,209 cells and from 1,931.1 to 1,979.0 um2,
all of it in the correlator's (+27.5 um2) and the selection's (+20.8 um2)
adders, and its placed datapath misses the period by 0.7 ps before the
tree. With the spares it fills 59.4% of the outline, against 58.0% in the
1.067 GHz grade. Past 62% the grade would need an outline and a top
floorplan of its own. Release 1.4's top, timed at 833.3 ps, misses by 116
ps after placement on the stream input's wires to the feeders, and after
the tree by 60 ps on ``res_tready``'s fanout to the result egress, by 20 ps
on the rotation amount's fanout to the network and by 9 ps on the reset's
fanout. These are wire and fanout paths, which the top's synthesis at
833.3 ps and its repairs at placement, routing and the ECO stage close.

The clock tree decides the rest. In the tile the tree builder took RVT
buffers, so the tile's mean insertion at SS was 183 ps, and the weight
registers, behind their own clock gate, were clocked 7.6 ps after the
correlator lanes that they feed. With the derates on both branches the
lanes' capture came about 40 ps before the weights' launch, which setup
repair then paid for in cell sizes. The tile's tree now takes LVT buffers
in both grades' flows (the 1.067 GHz grade's tile is release 1.4's and
keeps its RVT tree). The tile's mean insertion falls to 152 ps and the
weights and the lanes stand within 0.2 ps of each other. At the top every
branch is balanced toward the south tile pairs (core clock tree, balance),
whose own tree counts in: 382.7 ps on the placement estimate in the
1.067 GHz grade and, with the faster tile tree, 356.0 ps in the 1.2 GHz
grade. Release 2.0 aimed at the latest estimate, which in the 1.2 GHz grade
was the stream input at 367.4 ps.

A metal-only fix costs 51 to 66 ps at SS when its spare stands 20 to 30 um
from the path (design review, spare cells and metal-only changes). In the
1.2 GHz grade 96.4% of the tile's register inputs keep setup with an AND2
from their nearest group, and the rest need a new layout for such a fix.

Compact derivative
------------------

The level ``pdr_top_compact`` is the 1.067 GHz top in a smaller outline for
a second SoC. It has the same RTL and netlist, the same tile (release 1.4's
layout with its metal-only change), clocks, modes, ports, limits and spare
cells, and it is laid out by the same scripts with the outline as a setting
(``OUTLINE=compact``). Its macro keeps the cell name ``pdr_top``.

Outline
~~~~~~~

The 5:2 outline takes its width from the band west of the centre line and
mirrors it to the east, where only the result path stands. The compact
outline keeps the west half and ends at the east edge of the tile rows.

.. list-table::
   :header-rows: 1

   * - Extent
     - Content
     - um
   * - west of the centre line
     - west strip 45, margin 5, TSV field 84.24, gap 4, the cluster's west
       half 137.6
     - 275.86
   * - east of the centre line, tile rows
     - half of four tiles of 85.32 with three 8 um channels
     - 182.64
   * - east of the centre line, band
     - the cluster's east half 157.6, a strip of 8 for the result path
     - 165.6
   * - die
     - 275.86 + 182.64, with 0.024 for the tiles' snap to the 48 nm tracks,
       rounded up to a site
     - 458.568 x 221.400

The west extent is half of the 5:2 die (275.859 um, the column above with
the outline's snapping), so every coordinate west of the centre line is the
5:2 top's. The tile rows reach further east than the band's content, so they
set the width. The die is 101,527 um2 (2.07:1), 16.9% below the 5:2 top's 122,150
um2 and within the 105,000 um2 of the specification's limit. The TSV field
is the same field of the same SPAD die and keeps its 84.24 x 57.78 um, now
4.79% of the die, at the same place (x = 50.00 to 134.24 um, y = 81.81 to
139.59 um). The band stays 136 um tall and the cluster keeps its
arrangement and coordinates (x = 138.2 to 433.4 um).

Tiles 3 and 7 end 0.048 um inside the die's east edge, too little for a
site, so no row or cell stands east of them. The band's east end is the
25.1 um between the cluster's east edge and the die's, which holds the
result path's port registers beside their pins, the rest of the result
path, and two spare groups stacked one above the other where the 5:2
outline has them side by side. The corners west of the tile rows hold the
west strip, as in the 5:2 outline.

Edges and pins
~~~~~~~~~~~~~~

The west edge, the north edge's clock pin and the south-west corner stand
where the 5:2 top has them, so every west pin and the clock pin (x = 275.868
um) keep their coordinates. No other pin stands on the north edge and none
on the south edge. The result pins stand in the band, y = 43.66 to 177.74
um. The result pins keep their order and their offsets along the
east edge, which has moved 93.15 um west. The clock pin stays in the channel
between tiles 1 and 2, above the cluster's centre line, 46.6 um east of the
die's centre. ``make OUTLINE=compact handoff-edges`` compares the hand-off's
pin order with the 5:2 top's and fails on any port off its edge, order or
offset.

Band wiring
~~~~~~~~~~~

The cut through the band at the cluster's east edge carries 270 nets
against 6,221 horizontal tracks in release 2.1's placement (run 68, band
wiring table), the result path and the east tiles' network and return wires
among them. Tiles 3 and 7 have their ports above and below the east gap,
bank H6 and the H6/H7 channel (x = 373.2 to 415.9 um), so their wires leave
the band where they did in the 5:2 outline. The compact outline removes only the band's east end beyond the
strip and the empty corners beside the east tiles.

Grid, tree and repair
~~~~~~~~~~~~~~~~~~~~~

The grid is the 5:2 top's, with the bump lattice centred on the compact die
(113 VDD and 114 VSS bumps against 141 and 141). The tree is built to the
same designed aim, the south tile pairs: 383.2 ps at SS and 231.7 ps at FF
on the placement estimate. The first balance round pads the north tile pairs
with three buffers each, the centre with two, the network strips with three
and five, the east and west strips with three, and the bank pairs with one
to three; the stream input (367.8 ps) takes none. After the second round
the branches lie between 372.7 and 391.3 ps at SS, by estimate.

With the macros the compact top fills 49.5% of its die, against 39.7% in the
5:2 outline. Above about 42% the router's design repair also buffers long
wires every 35 um or so: at placement it adds 16,877 buffers where the 5:2
top takes 5,974, and on routed wires it cut the stream's write data to the
far feeders into pieces that cost 300 ps. The ECO stage's slew repair is
therefore a trial, taken back where it leaves setup below its margin and run
again with the nets of paths within 35% of the period held. The extra
buffers are the main cost of the compact outline in cells and in the band's
congestion.

