Interface
=========

This chapter gives every port and register of ``exchange_spine`` and ``exchange_slice`` and the outcome of every case in which two requests meet on one resource. Cycle counts use the convention of the specification: cycle *n* of a clock is the period that ends at its rising edge *n*, and a value presented in cycle *n* is sampled at edge *n*.

Parameters
----------

All sizes come from the package ``exchange_pkg``.

=====================  =====  ==========================================
Name                   Value  Meaning
=====================  =====  ==========================================
``TILES_PER_SLICE``    8      tiles of one slice (T)
``SLICES``             8      slices of the column
``COLUMN_TILES``       64     tiles of the column
``RING_GROUPS``        7      lane groups of the ring in one slice
``RING_BUSES``         56     ring buses into and out of one slice (7T)
``DATA_BITS``          32     data bits of a bus
``BUS_BITS``           33     data bits and the valid bit
``SELECT_BITS``        6      receive select of one tile
``DRAIN_CYCLES``       12     cycles the gates stay open after the phase
``SLICE_SCAN_CHAINS``  52     scan chains of one slice (S)
``TURN_SCAN_CHAINS``   12     scan chains of one turn bank
``SPINE_SCAN_CHAINS``  128    scan chains at the spine ports, 2S plus 24
=====================  =====  ==========================================

Spine ports
-----------

Tile *k* (0 to 63) belongs to slice *k* / 8 as its local tile *k* mod 8. Its bits sit at ``tile_tx_data[32k+31:32k]``, ``tile_tx_valid[k]``, ``tile_rx_sel[6k+5:6k]``, ``tile_rx_data[32k+31:32k]`` and ``tile_rx_valid[k]``. For another T, tile *k* is local tile *k* mod T of slice *k* / T, the spine has 8T tiles with ports for each, and ``LANE_EN`` and ``VALID_ERR`` have T bits, ``LANE_EN`` resetting to all ones.

=================  ===  =====  ========================================================  ==================================================
Port               Dir  Width  Clock                                                     Function
=================  ===  =====  ========================================================  ==================================================
``xclk``           in   1      exchange clock, 1.1 GHz
``xrst_n``         in   1      async                                                     exchange reset, active low
``pclk``           in   1      APB clock, 100 MHz, asynchronous to ``xclk``
``presetn``        in   1      async                                                     APB reset, active low
``tclk``           in   1      tester clock, 400 MHz, used in ``shift`` and ``capture``
``exchange_en``    in   1      xclk                                                      exchange phase
``tile_tx_data``   in   2048   xclk                                                      transmit data of every tile
``tile_tx_valid``  in   64     xclk                                                      transmit valid of every tile
``tile_rx_sel``    in   384    xclk                                                      receive select of every tile
``tile_rx_data``   out  2048   xclk                                                      received data of every tile
``tile_rx_valid``  out  64     xclk                                                      received valid of every tile
``apb_psel``       in   1      pclk                                                      APB select
``apb_penable``    in   1      pclk                                                      APB enable
``apb_pwrite``     in   1      pclk                                                      APB write
``apb_paddr``      in   12     pclk                                                      APB byte address
``apb_pwdata``     in   32     pclk                                                      APB write data
``apb_prdata``     out  32     pclk                                                      APB read data
``apb_pready``     out  1      pclk                                                      APB ready
``apb_pslverr``    out  1      pclk                                                      APB error, for an unmapped slice number
``scan_mode``      in   1      static                                                    test mode, 0 in ``func``
``scan_en``        in   1      tclk                                                      scan enable from the tester
``scan_in``        in   128    shift                                                     scan chain inputs, timed against ``shift_clk_out``
``scan_out``       out  128    shift                                                     scan chain outputs, tied low before stitching
``shift_clk_out``  out  1      shift phase 0, forwarded to the tester
=================  ===  =====  ========================================================  ==================================================

Slice ports
-----------

Ring lane *l* = 8 *g* + *t* carries the bus of local tile *t* of the slice *g* + 1 hops upstream, at ``ring_in_data[32l+31:32l]`` and ``ring_in_valid[l]``. On ``ring_out`` the same index carries output group *g*, which the next slice receives as its input group *g*.

=======================  ===  ======  =============================================  =============================================
Port                     Dir  Width   Clock                                          Function
=======================  ===  ======  =============================================  =============================================
``xclk``                 in   1       exchange clock from the scan clock controller
``xrst_n``               in   1       xclk                                           exchange reset, synchronous, active low
``pclk``                 in   1       APB clock
``presetn``              in   1       pclk                                           APB reset, synchronous, active low
``shift_clk0`` to ``3``  in   1 each  shift phases 0 to 3
``scan_en``              in   1       static                                         internal scan enable from the controller
``scan_in``              in   52      shift                                          scan chain inputs
``scan_out``             out  52      shift                                          scan chain outputs, tied low before stitching
``exchange_en``          in   1       xclk                                           registered exchange phase from the top
``slice_id``             in   3       static                                         strap, tied by the top per instance
``tile_tx_data``         in   256     xclk                                           transmit data of the local tiles
``tile_tx_valid``        in   8       xclk                                           transmit valid of the local tiles
``tile_rx_sel``          in   48      xclk                                           receive selects of the local tiles
``tile_rx_data``         out  256     xclk                                           received data of the local tiles
``tile_rx_valid``        out  8       xclk                                           received valid of the local tiles
``ring_in_data``         in   1792    xclk                                           ring input, 56 buses
``ring_in_valid``        in   56      xclk                                           ring input valid bits
``ring_out_data``        out  1792    xclk                                           ring output, 56 buses
``ring_out_valid``       out  56      xclk                                           ring output valid bits
``apb_psel``             in   1       pclk                                           select of this slice, decoded by the top
``apb_penable``          in   1       pclk                                           APB enable
``apb_pwrite``           in   1       pclk                                           APB write
``apb_paddr``            in   8       pclk                                           register byte offset
``apb_pwdata``           in   32      pclk                                           write data
``apb_prdata``           out  32      pclk                                           read data, zero when no read completes
``apb_pready``           out  1       pclk                                           ready
=======================  ===  ======  =============================================  =============================================

Data transfers
--------------

A transmit is accepted in cycle *m* of ``xclk`` when ``exchange_en`` was high in cycle *m* - 2, ``tile_tx_valid`` is high in cycle *m*, the tile's lane is enabled and the slice is out of reset. Its word is then seen at every receive port that selects it with the right select in the right cycle.

For a receiving tile, a select *s* = 8 *h* + *t* presented in cycle *c* picks local tile *t* of the slice *h* hops upstream (*h* = 0 is the own slice). The word appears at ``tile_rx_data`` and ``tile_rx_valid`` in cycle *c* + 2. It is the word that the source tile transmitted in cycle *c* - *h* - *u*, where *u* counts the turns between the source slice and the receiving slice (0, 1 or 2). ``tile_rx_valid`` is high exactly when that transmit was accepted and the receiving tile's lane is enabled.

===============  =======================================
Quantity         Value
===============  =======================================
local latency    2 cycles, transmit port to receive port
hop latency      1 cycle for each slice boundary
turn latency     1 more cycle for each turn crossed
longest latency  11 cycles (7 hops and both turns)
throughput       one word per receiver per cycle
===============  =======================================

Turns are crossed from slice 3 to slice 4 (top turn) and from slice 7 to slice 0 (bottom turn).

At a slice's own ports, ``ring_out`` lane *t* of group 0 is the injection register of local tile *t*, and lane 8 *g* + *t* of group *g* (1 to 6) is the ring register that loaded ``ring_in`` lane 8 (*g* - 1) + *t* at the edge before. Every ring and injection register loads at each edge of the exchange phase and its drain window and while the slice is in reset, and holds at every other edge. The data bits of an injection register also hold while the lane is disabled, and its valid bit then loads zero. ``ring_in`` group 6 is read only by the receive multiplexers.

``tile_rx_data`` is defined only in a cycle in which ``tile_rx_valid`` is high. While the lane is disabled it holds its last value. After the drain window it holds its last value until the next phase or an ``xrst_n``, in which the registers of enabled lanes load. In other cycles with ``tile_rx_valid`` low its value is free.

Registers
---------

Each slice has three registers, at ``apb_paddr[11:8]`` equal to the slice number and ``apb_paddr[7:0]`` equal to the offset below. Bits not listed read zero and ignore writes. Offsets not listed read zero, ignore writes and complete without error. ``apb_paddr[1:0]`` are ignored.

======  =============  ======  =====  ===============================================================
Offset  Name           Access  Reset  Function
======  =============  ======  =====  ===============================================================
0x00    ``SLICE_ID``   RO      strap  bits 2:0 the ``slice_id`` strap, bits 11:8 ``TILES_PER_SLICE``, bits 15:12 the
                                      slice's revision
0x04    ``LANE_EN``    RW      0xFF   bit *t* enables lane *t* of this slice
0x08    ``VALID_ERR``  RW1C    0x00   bit *t* is set by a valid error of lane *t*, written 1 to clear
======  =============  ======  =====  ===============================================================

``apb_paddr[11:8]`` equal to 15 selects the spine's own page, which the APB fan-out answers. It holds one register, and its other offsets read zero, ignore writes and complete without error, as in a slice.

======  =============  ======  =====  ===============================================================
Offset  Name           Access  Reset  Function
======  =============  ======  =====  ===============================================================
0xF00   ``SPINE_ID``   RO      fixed  bits 15:12 the spine's revision, other bits zero
======  =============  ======  =====  ===============================================================

``apb_paddr[11:8]`` from 8 to 14 selects no slice. Such a transfer completes with ``apb_pslverr`` high and ``apb_prdata`` zero, and writes nothing.

Revision fields
~~~~~~~~~~~~~~~

The revision in ``SLICE_ID`` and in ``SPINE_ID`` identifies the layout of its level. Release 1.1 reads 1 at both levels (``SLICE_REVISION`` and ``SPINE_REVISION`` in ``exchange_pkg``). Each bit is driven by a tie cell of its own, with a tie cell of the other value placed beside it, so that a change of one via sets the other value without a change to the base layers (doc/floorplan.rst, section "Revision fields"). The field is read like the other bits of its register: it reads zero unless a read of its register completes.

APB transfers
-------------

A slice, the spine page or the unmapped decoder accepts a transfer at a ``pclk`` edge at which its select is high, its ``apb_pready`` is low and it is out of reset, whether ``apb_penable`` is high or not. At that edge a write takes effect and the read data is captured, and ``apb_pready`` is high in the next cycle. At the following edge ``apb_pready`` and ``apb_prdata`` return to zero. A transfer that follows the protocol therefore completes with no wait state, and one whose setup phase falls in reset waits with ``apb_pready`` low until the logic behind it leaves reset.

Outcomes where requests meet
----------------------------

In the rows below, *e* is the first ``xclk`` edge after the ``pclk`` edge at which a write takes effect.

=====================================================  ===========================================================================
Case                                                   Outcome
=====================================================  ===========================================================================
lane disabled by a ``LANE_EN`` write while its tile    Transmits in cycles *e* and *e* + 1 use the old setting, in cycle *e* + 2
transmits                                              either setting, and from cycle *e* + 3 the new one. A word is delivered
                                                       whole or not accepted, never repeated. Refused transmits with valid high
                                                       set ``VALID_ERR``. The lane's ``tile_rx_valid`` follows the old setting
                                                       through cycle *e* + 2, either setting in cycle *e* + 3, and the new one
                                                       from cycle *e* + 4.
lane enabled again                                     The same cycles apply. No word of that lane from before the write
                                                       reappears at any port.
valid error and its clear in the same ``xclk`` cycle   The set wins, and the bit stays set.
``VALID_ERR`` read after a clear                       A read whose setup phase follows the clearing write returns the bit clear
                                                       until the clear handshake has ended, at most 8 ``pclk`` cycles after the
                                                       write. After that it shows any error that occurred after the clear.
clear of a bit whose clear is still in progress        Ignored. The bit reads zero until the earlier clear has ended.
``exchange_en`` falls with words in flight             Every accepted word is delivered. The gates stay open for 12 cycles after
                                                       the last accepted cycle.
transmit one cycle before the phase or after it        Not accepted, and no valid error is recorded.
APB access in reset                                    Not accepted. It waits with ``apb_pready`` low and completes once its
                                                       logic is out of reset.
APB access right after a reset                         Accepted at the first edge at which its logic is out of reset.
``xrst_n`` with a clear in progress                    The bit is zero after the reset, and the handshake completes.
``presetn`` with a clear in progress                   The clear may or may not take effect. The order is free.
``scan_en`` rises with every phase low                 The internal scan enable rises at once. Phase 0 rises at the third rising
                                                       ``tclk`` edge after the edge that launched the port, 2.5 periods after a
                                                       port that changes on a falling edge, and phases 1 to 3 follow one period
                                                       apart.
``scan_en`` falls during a shift frame                 The frame of four phases completes, and the internal scan enable falls
                                                       one ``tclk`` cycle after the last phase has fallen.
=====================================================  ===========================================================================
