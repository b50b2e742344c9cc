Renfrew-PDR interface
=====================

The block has a histogram input stream and a result output stream on the core
clock, an AHB-Lite slave on the fabric clock, and scan ports. Both streams
follow AXI4-Stream: a beat is transferred at a rising edge of ``clk`` where
both ``tvalid`` and ``tready`` are high, and a source that has raised
``tvalid`` holds it and its data until the beat is transferred. The algorithm
and the schedule are given in the Renfrew-PDR specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``hist_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - histogram beat valid
   * - ``hist_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a patch (pixel 1,023)
   * - ``hist_tdata``
     - in
     - 256
     - ``clk``
     - west
     - one pixel, bin k at bits 8k + 7 to 8k
   * - ``hist_tready``
     - out
     - 1
     - ``clk``
     - west
     - histogram beat accepted
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - result beat valid
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a patch (pixel 1,023)
   * - ``res_tdata``
     - out
     - 64
     - ``clk``
     - east
     - {u, z, a, d} of one pixel, d at bits 15 to 0
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - east
     - result beat accepted
   * - ``ahb_hclk``
     - in
     - 1
     -
     - west
     - fabric clock
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - fabric reset, active low; may be asserted at any time and is
       deasserted synchronously to ``ahb_hclk``
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - ``ahb_hclk``
     - west
     - AHB-Lite slave select, direction, bus ready
   * - ``ahb_haddr``
     - in
     - 12
     - ``ahb_hclk``
     - west
     - byte address within the block
   * - ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 2, 3, 3, 4
     - ``ahb_hclk``
     - west
     - transfer type, size, burst, protection
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - west
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - west
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``ahb_hclk``
     - west
     - transfer done, error response
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - ``clk`` (0 to 7), ``ahb_hclk`` (8)
     - west
     - scan chains

Pixels arrive and leave in raster order, row 0 first. Every output is driven
by a register beside its pin, and every stream input is captured by a
register beside its pin.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay, max
     - Outside delay, min
   * - ``hist_*``
     - 420 ps
     - 0
   * - ``res_*``
     - 375 ps
     - 0
   * - ``ahb_*``
     - 2.0 ns
     - 0
   * - ``scan_*``
     - 25% of the clock period
     - 0

Tile ports
----------

The tile ``pdr_tile`` is hardened once and placed eight times. Every input is
captured by a register beside its pin and every output comes from a register
beside its pin. Port budgets allow 60% of the core period outside the tile.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``fwd_valid``
     - in
     - 1
     - first word of a pixel on ``fwd_data``; the second follows in the next cycle
   * - ``fwd_pass_start``
     - in
     - 1
     - with ``fwd_valid``: the first pixel of a pass
   * - ``fwd_first_pass``
     - in
     - 1
     - with ``fwd_valid``: the pixel belongs to pass 0
   * - ``fwd_data``
     - in
     - 192
     - bits 127 to 0: histogram word (first word bins 0 to 15, second bins 16
       to 31); bits 191 to 128: state word in the first cycle, don't care in
       the second
   * - ``cfg_template``
     - in
     - 64
     - s[j] at bits 8j + 7 to 8j
   * - ``cfg_background``
     - in
     - 4
     - B
   * - ``cfg_penalty``
     - in
     - 8
     - rho
   * - ``cfg_limit``
     - in
     - 8
     - L
   * - ``cfg_init_refl``
     - in
     - 16
     - a0
   * - ``ret_valid``
     - out
     - 1
     - new state word of the pixel that entered ``TILE_LATENCY`` cycles earlier
   * - ``ret_data``
     - out
     - 64
     - {u', z', a', d'}
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains

The ``cfg_*`` inputs are static while passes run.

A pixel's first words come exactly 8 cycles apart within a line of 32
pixels, because the smoothing of a pixel takes its successor's depth in cycle
27 of the pixel. After the last pixel of a line (position 31) the next first
word may come any number of cycles later, at least 8, also in the middle of a
pass or between patches. Each pixel's result comes exactly ``TILE_LATENCY``
cycles after its first word, whatever the gap before it. The tile bench
checks this with gaps between patches and after resets (run ``short_gap``).

Register map
------------

Registers are 32 bits wide at word addresses on ``ahb_haddr``. Unused bits
read as 0 and are ignored on writes. The staged registers have no reset: a
fabric reset leaves them as they were, and after power-up they hold no
defined value until written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x5044_5201
     - block identifier
   * - 0x004
     - ``CONTROL``
     - write
     - 0
     - bit 0 ``APPLY``: writing 1 requests an apply; reads return 0
   * - 0x008
     - ``STATUS``
     - read
     - 0
     - bit 0 ``CONFIGURED``, bit 1 ``BUSY``, bit 2 ``APPLY_PENDING``, bit 3
       ``STREAM_ERROR``
   * - 0x00C
     - ``PATCH_COUNT``
     - read
     - 0
     - completed patches, wrapping at 2^32
   * - 0x010
     - ``PASSES``
     - staged
     - none
     - bits 5 to 0: P, 1 to 63
   * - 0x014
     - ``BACKGROUND``
     - staged
     - none
     - bits 3 to 0: B
   * - 0x018
     - ``PENALTY``
     - staged
     - none
     - bits 7 to 0: rho
   * - 0x01C
     - ``LIMIT``
     - staged
     - none
     - bits 7 to 0: L
   * - 0x020
     - ``INIT_REFL``
     - staged
     - none
     - bits 15 to 0: a0
   * - 0x024
     - ``TEMPLATE_LO``
     - staged
     - none
     - s[0] to s[3], s[j] at bits 8j + 7 to 8j
   * - 0x028
     - ``TEMPLATE_HI``
     - staged
     - none
     - s[4] to s[7], s[j] at bits 8(j - 4) + 7 to 8(j - 4)

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - ``CONFIGURED``
     - when the core copies the staged configuration
     - by a core reset
   * - ``BUSY``
     - while the core holds a loaded patch (a patch is loaded once its last
       beat is accepted), runs passes or reads results out
     - when the sink has taken the last result of the last held patch, and
       by a core reset
   * - ``APPLY_PENDING``
     - when ``APPLY`` is written
     - when the core's acknowledge has fallen again, and by a fabric reset
   * - ``STREAM_ERROR``
     - by a malformed patch (early or missing ``hist_tlast``)
     - by a core reset, and when the core copies a configuration

``CONFIGURED``, ``BUSY`` and ``STREAM_ERROR`` reach the fabric through
two-stage synchronizers, so a read sees a change of the core up to three
fabric cycles late.

AHB-Lite transfers
------------------

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles
without ``ahb_hsel``, get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot``
are ignored, so a burst acts as its single transfers. ``ahb_hreadyout`` is
high from the first rising edge of ``ahb_hclk`` at which ``ahb_hresetn`` is
low.

A read gets its data with a zero-wait OKAY. A write always takes one wait
state: its data is checked and committed at the end of the first data-phase
cycle, and the transfer then ends with OKAY, or with the two-cycle ERROR
response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). A
read that is refused gets the two-cycle ERROR response at once. Since a write
commits before its last data-phase cycle, a transfer right behind it is
decoded against the updated registers, and a read behind a write to the same
register returns the new value.

A transfer ends with ERROR, and changes nothing, when:

- its address is not one of the offsets above, or ``ahb_hsize`` is not 2
  (word);
- it writes ``ID``, ``STATUS`` or ``PATCH_COUNT``;
- it writes a staged register, or writes 1 to ``APPLY``, while
  ``APPLY_PENDING`` is set;
- it writes ``PASSES`` with bits 5 to 0 all 0.

A write of 0 to ``APPLY`` ends with OKAY and changes nothing.

Apply
~~~~~

Writing 1 to ``APPLY`` raises the apply request. The staged registers then
hold still until the core has acknowledged and the acknowledge has fallen
again, which ``APPLY_PENDING`` shows. The core copies the staged values at
its next copy point, once it runs no pass and has sent every result
(Renfrew-PDR specification, Configuration copy). Until its first copy after
a core reset the core accepts no histogram beat.

Patch count
~~~~~~~~~~~

The core signals each patch whose last result beat the sink has taken through
the patch done handshake, and ``PATCH_COUNT`` counts it in the fabric domain.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low ends the patch in flight. ``hist_tready`` and ``res_tvalid``
are low after the second rising edge of ``clk`` after ``rst_n`` falls and
stay low until the logic behind them has left reset. A beat transferred at
the first two edges belongs to the interrupted patch, and no beat of that
patch, loaded or in read-out, is accepted or sent after them. The
core's configuration, its stream error and its patch done request are
cleared, and ``CONFIGURED`` falls. The fabric registers are not disturbed.

After ``rst_n`` rises, the core answers an apply request that is still high
by copying the staged values and acknowledging, so an apply pending across
a core reset completes without another write. The histogram stream resumes
with pixel 0 of a new patch. A source that was not reset and continues
mid-patch is realigned by the stream rules: its next ``hist_tlast`` discards
the partial patch and sets ``STREAM_ERROR``.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` low resets the fabric registers at the next rising edge of
``ahb_hclk``: the apply request, the response registers, the status view and
``PATCH_COUNT``. A staged write whose data phase is cut by the reset leaves
that register undefined; the other staged registers keep their values. A
transfer whose address phase is in the first cycle after ``ahb_hresetn``
rises is accepted. The core keeps its configuration and finishes its patch.
A patch done request that is high when the fabric leaves reset is answered
and counted. Of the patches that end while the fabric is in reset, at most
two are counted: the core holds one raised request and one more finished
patch.
After a fabric reset the fabric raises no new apply request until it sees
the core's acknowledge low.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - load of patch N + 1 and read-out of patch N
     - both proceed; the load writes only histogram banks and the read-out
       reads only state banks
   * - staged write or ``APPLY`` write while ``APPLY_PENDING``
     - ERROR, nothing changes
   * - ``APPLY`` while a patch runs its passes or reads out
     - the copy waits until the passes have ended and the sink has taken
       the last result; the running patch keeps its configuration
   * - ``APPLY`` while patch N + 1 is loaded and patch N reads out
     - the copy is made after N's last result beat, before N + 1's first
       pass; patch N + 1 uses the new configuration
   * - write then read of one register, back to back
     - the read returns the written value
   * - ``hist_tvalid`` low during a load
     - the load pauses, nothing is lost
   * - ``res_tready`` low during a read-out
     - the read-out pauses, no beat is lost or repeated; the next first pass
       waits until the sink has taken the read-out's last beat
   * - core reset during an apply
     - the core answers the request once out of reset
   * - fabric reset during an apply
     - the request falls; the apply takes effect only if the core reached a
       copy point before it saw the request fall, and an apply still waiting
       for its copy point is dropped; ``STATUS`` does not show which
       happened; the staged registers are as Fabric reset alone gives
   * - fabric reset while a patch done request is high
     - the fabric answers it after its reset and counts the patch
   * - core reset during a read-out
     - the rest of the patch's results are discarded
