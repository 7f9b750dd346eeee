Lane nonlinear equalizer: interface
===================================

The block has one core clock, one configuration clock made inside from it, a symbol interface on each
side and an AXI4-Lite slave for configuration. Cycle numbers below count rising edges of ``clk``:
cycle ``c`` runs from edge ``c`` to edge ``c+1``. The function, the pipeline and the engine schedule
are in the specification. These notes describe release 3.1, which has release 3.0's function with
the configuration reset mended at the AXI port and its own release number, and give the answers of
earlier releases where they differ.

Ports
-----

===================  ===  =====  ==========  ==============================================================
port                 dir  bits   clock       description
===================  ===  =====  ==========  ==============================================================
``clk``              in   1      -           core clock, 941 ps
``cfg_clk_en``       in   1      clk         high in every second cycle; ``cfg_clk`` rises at the end of
                                             the cycle after each high cycle
``rst_n``            in   1      async       core reset, active low
``cfg_rst_n``        in   1      async       configuration reset, active low
``ffe_valid``        in   1      clk         the cycle's 25 symbols are valid
``ffe_sample``       in   200    clk         symbol ``j`` at ``[8j+7:8j]``, two's complement
``ffe_estimate``     in   250    clk         symbol ``j`` at ``[10j+9:10j]``, two's complement
``fec_valid``        out  1      clk         ``ffe_valid`` six cycles later; low while the core is in reset
``fec_soft``         out  250    clk         ``y`` of symbol ``j`` at ``[10j+9:10j]``; zero while ``fec_valid`` is low
``fec_decision``     out  50     clk         ``a`` of symbol ``j`` at ``[2j+1:2j]``; zero while ``fec_valid`` is low
``s_axi_aw*``        -    -      cfg_clk     ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``
``s_axi_w*``         -    -      cfg_clk     ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``         -    -      cfg_clk     ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``        -    -      cfg_clk     ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``
``s_axi_r*``         -    -      cfg_clk     ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``scan_en``          in   1      clk         shift enable; low in function
``scan_in``          in   16     clk         chain inputs
``scan_out``         out  16     clk         chain outputs; low in the RTL, driven by the chains after stitching
===================  ===  =====  ==========  ==============================================================

Symbol 0 is the oldest in the cycle. ``awprot`` and ``arprot`` are accepted and ignored.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the registers, with a ``BUFx4_ASAP7_75t_R`` driver on every
input.

==================  ==========  ============  ==============  =======
ports               clock       input delay   output delay    load
==================  ==========  ============  ==============  =======
``ffe_*``           clk         376 ps        -               -
``fec_*``           clk         -             470 ps          2 fF
``s_axi_*``         cfg_clk     1,030 ps      1,030 ps        4 fF
``cfg_clk_en``      clk         470 ps        -               -
``scan_*`` (shift)  clk 10 ns   4.0 ns        4.0 ns          4 fF
==================  ==========  ============  ==============  =======

``rst_n`` and ``cfg_rst_n`` are asynchronous, each bounded by 941 ps from its pin into its
synchronizer.

Latency from ``ffe_*`` to ``fec_*`` is exactly six cycles. The block takes and returns 25 symbols in
every cycle, with no back-pressure.

AXI4-Lite protocol
------------------

The slave runs on ``cfg_clk``. Edges below are ``cfg_clk`` edges.

Writes. ``awready`` and ``wready`` are high while the port is open and no write is outstanding, and
depend on no input in the same cycle but ``cfg_rst_n``, which closes the port as it falls. Address and data may arrive in either order or together. The
write is issued at the edge at which the later of the two handshakes completes (edge ``X``). It is
decided and performed at edge ``X+1``, where ``bvalid`` rises with its response. Each of ``awready``
and ``wready`` falls at its own handshake, and both stay low until the response has been taken, so
one write is outstanding at a time. Bytes whose ``wstrb`` bit is low keep their old value.

Reads. ``arready`` is high while the port is open and no read is outstanding. With the handshake at
edge ``R``, the read is decided at ``R+1``. ``rvalid`` rises at ``R+2`` for registers, coefficients and
refused accesses, and at ``R+3`` for a snapshot window read that is answered OKAY, and stays high until ``rready`` takes it. The data includes
every write issued at or before edge ``R`` and none issued after it, so a read and a write of the same
register in one cycle complete write first. The engine's own reads of the snapshot take priority on
the macros' read port; a window read then waits one core cycle inside, which does not move ``rvalid``.

Responses are OKAY (0) or SLVERR (2). An SLVERR read returns zero data. An address whose two low
bits are not zero answers SLVERR. The outcome of each access is decided by the state held in the
core cycle that ends at its decision edge, so a status bit that changes at that edge is seen with its
old value. While ``cfg_rst_n`` is low, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
are low, so no handshake is made and no response is given. A write whose two handshakes completed
before ``cfg_rst_n`` fell still takes effect at its decision edge, without a response unless that was
taken before the fall. Every other access in flight is dropped (specification, section Resets).

Register map
------------

Addresses are byte addresses of 32-bit words. Fields are two's complement where the specification's
values are signed, and bits outside the fields read zero and are ignored on write.

==========  ===================  ======  ========================  ===========================================
address     name                 access  reset value               fields
==========  ===================  ======  ========================  ===========================================
0x000       INFO                 RO      ``0x4E4C45`` & ``K``      ``[31:8]`` 0x4E4C45, ``[7:0]`` ``NUM_TAPS``
0x004       CTRL                 WO      0                         ``[0]`` CAPTURE, ``[1]`` SWEEP; write 1 to
                                                                   request, reads zero
0x008       STATUS               RO      0                         ``[0]`` CAPTURE_BUSY, ``[1]`` SWEEP_PENDING,
                                                                   ``[2]`` SWEEP_BUSY, ``[3]`` CAPTURE_DONE,
                                                                   ``[4]`` SWEEP_DONE
0x00C       PARITY               RO      0                         ``[15:0]`` SAMPLE_ERRORS,
                                                                   ``[31:16]`` ESTIMATE_ERRORS
0x010       ROW_SELECT           RW      0                         ``[6:0]`` row of the snapshot window
0x014       STEP                 RW      ``0x0000_0608``           ``[4:0]`` MU_W, ``[12:8]`` MU_L
0x018       SWEEP_ERROR          RO      0                         ``[31:0]`` sum of ``e(m)^2`` over the
                                                                   symbols of the sweep that update
0x01C       SWEEP_UPDATES        RO      0                         ``[11:0]`` number of those symbols
0x020-028   SAMPLE_THRESHOLDn    RW      0xC0, 0x00, 0x40          ``[7:0]`` ``t0``, ``t1``, ``t2``
0x030-038   DECISION_THRESHOLDn  RW      0x300, 0x000, 0x100       ``[9:0]`` ``u0``, ``u1``, ``u2``
0x040-04C   LEVELn               RW      0x280, 0x380, 0x080,      ``[9:0]`` ``v0`` .. ``v3``
                                         0x180
0x080-088   TABLEn               RW      0x30000, 0x3AB00,         ``[17:0]`` accumulator ``A[n]``
                                         0x05500
0x08C       TABLE3               RO      0x10000                   ``[17:0]`` ``L[3]`` as an accumulator, 1.0
0x0FC       REVISION             RO      ``0x0000_0301``           ``[15:8]`` major (3), ``[7:0]`` minor (1)
0x100-...   WEIGHTk              RW      0                         ``[19:0]`` accumulator ``W[k]``,
                                                                   ``k = 0 .. NUM_TAPS-1``
0x200-23C   WINDOWi              RW      -                         row ``ROW_SELECT``, bits ``32i+31 : 32i``
==========  ===================  ======  ========================  ===========================================

INFO, STATUS, PARITY, TABLE3, SWEEP_ERROR, SWEEP_UPDATES and REVISION ignore writes and answer
OKAY. Every address not in the table, including WEIGHTk for ``k >= NUM_TAPS``, answers SLVERR and
changes nothing. ROW_SELECT, STEP and the thresholds and levels are reset by a configuration reset;
TABLEn, WEIGHTk, STATUS, PARITY, SWEEP_ERROR and SWEEP_UPDATES by a core reset. The snapshot is not
reset.

STATUS. CAPTURE_BUSY is set at the edge at which a capture command is applied and clears at core edge
``L+3``, where ``L`` is the core cycle in which the input of row 127 was presented. A request decided
at edge ``L+3`` still meets the capture, so a WINDOWi write or read answers SLVERR, CTRL.CAPTURE is
ignored, and CTRL.SWEEP is pending and starts at ``L+4``. SWEEP_PENDING is set by a sweep command
that meets a capture and clears when that sweep starts. SWEEP_BUSY is set at the sweep's start edge
``S`` and clears at edge ``S+3208``, when the last update has been written. A request decided at
``S+3208`` still meets the sweep. CAPTURE_DONE and SWEEP_DONE are set when the capture or sweep ends
and cleared when the next one starts. A sweep stopped by a configuration reset leaves SWEEP_DONE
clear (specification, section Resets).

SWEEP_ERROR and SWEEP_UPDATES. Both clear when a sweep starts and count each symbol that updates the
coefficients at the edge that writes its update. They are final at edge ``S+3208``, where SWEEP_DONE
sets, and hold until the next sweep starts. A read during a sweep returns the figures so far. The
exact edges, and what a stopped sweep, a refused command and each reset leave, are in the
specification, section Error monitor. Release 1.0 has no error monitor, and both addresses answer
SLVERR with zero data there.

REVISION. It holds the release number as a constant that no reset and no write changes. From release
3.0 each bit comes from a tie cell pair, so a later metal-only release changes the number in the metal
layers alone (specification, section Release 3.0). Releases 2.0 and earlier have no REVISION register.

Firmware tells the releases apart by a read of REVISION and, where that answers SLVERR, a read of
SWEEP_UPDATES. Releases 1.1 and 2.0 have the same registers and the same function, so firmware need
not tell them apart, and neither need it tell 2.1, 3.0 and 3.1 apart but by their numbers. Only a
configuration reset with an access in flight tells 3.1 from 3.0 (specification, section Release 3.1).

=========  ========================  ==================
release    read of 0x0FC             read of 0x01C
=========  ========================  ==================
1.0        SLVERR, zero data         SLVERR, zero data
1.1, 2.0   SLVERR, zero data         OKAY
2.1        OKAY, ``0x0000_0201``     OKAY
3.0        OKAY, ``0x0000_0300``     OKAY
3.1        OKAY, ``0x0000_0301``     OKAY
=========  ========================  ==================

Commands and coefficient writes reach the core at the core edge that follows the decision edge
``X+1``. If ``X+1`` is core edge ``N``, a capture command is applied at core edge ``C = N+1``, a sweep
command at ``S = N+1`` (when no capture is busy), and a TABLEn or WEIGHTk write changes the
accumulator at core edge ``N+1``. The products in use follow three cycles later (specification,
Coefficients in use).

Threshold, level and step writes take effect at edge ``X+1``. An input presented more than eight core
cycles before that edge uses the old values and one presented more than four core cycles after it uses
the new ones; in between, which values an input meets is free. A write during a sweep reaches the
engine at some symbol, which is also free. A write decided at or before the sweep's start edge ``S``
is in use from its first symbol.

A register read, coefficients and STATUS included, returns the value held in the core cycle that ends
at the ``rvalid`` edge ``R+2``, also during a sweep.

Requests that meet
------------------

Each case below is decided at the access's decision edge.

===============================================  =========  =========================================
case                                             response   outcome
===============================================  =========  =========================================
WEIGHTk or TABLEn write while a sweep is busy    SLVERR     nothing changes
or pending
WINDOWi write while a capture or sweep is        SLVERR     nothing changes
busy or pending
WINDOWi read while a capture is busy             SLVERR     zero data
WINDOWi read during a sweep                      OKAY       the row's data; the engine goes first
CTRL.CAPTURE while a sweep is busy or pending    SLVERR     nothing changes (SWEEP in the same write
                                                            is dropped too)
CTRL.CAPTURE while a capture is busy             OKAY       the running capture goes on
CTRL.SWEEP while only a capture is busy          OKAY       the sweep is pending and starts at core
                                                            edge ``L+4``, one after CAPTURE_BUSY clears
CTRL.SWEEP while a sweep is busy or pending      SLVERR     nothing changes
CTRL with ``wstrb[0]`` low                       OKAY       no command, whatever is busy
CTRL with CAPTURE and SWEEP, nothing busy        OKAY       capture starts, the sweep is pending
CTRL with CAPTURE and SWEEP while only a         OKAY       the running capture goes on and the sweep
capture is busy                                             is pending
read and write of one register in one cycle      OKAY       the read returns the written value
REVISION (0x0FC) read                            OKAY       ``0x0000_0301``, at any time
REVISION write                                   OKAY       nothing changes
unaligned address (0x0FD, say)                   SLVERR     nothing changes, reads zero
unmapped address                                 SLVERR     nothing changes, reads zero
===============================================  =========  =========================================

A sweep applied at core edge ``S`` holds SWEEP_BUSY in core cycles ``S`` to ``S+3207``. A sweep
command applied at edge ``A`` while a capture is busy holds SWEEP_PENDING in cycles ``A`` to ``L+3``
and starts at ``S = L+4``. CTRL.SWEEP is therefore refused at every decision edge from the one after
the first command's own edge (``S+1``, or ``A+1`` for a pending sweep) to ``S+3208``, and one decided
at ``S+3209`` or later is taken as a new command. Decision edges are cfg_clk edges, so a given sweep
has only one of ``S+3208`` and ``S+3209`` as a decision edge.

Releases 2.1 and 3.0 differ from 3.1 in this table only in the number that REVISION reads, and
release 2.0 in three rows. Every other row, the unaligned 0x0FD among them, is the same in all four
releases.

===========================================  ======================  ======================  ======================
case                                         release 2.0             release 2.1             releases 3.0, 3.1
===========================================  ======================  ======================  ======================
CTRL.SWEEP while a sweep is busy or pending  OKAY, ignored           SLVERR, nothing         SLVERR, nothing
                                                                     changes                 changes
REVISION (0x0FC) read                        SLVERR, zero data       OKAY, ``0x0000_0201``   OKAY, ``0x0000_0300``
                                                                                             and ``0x0000_0301``
REVISION write                               SLVERR, nothing         OKAY, nothing changes   OKAY, nothing changes
                                             changes
===========================================  ======================  ======================  ======================

In every release a CTRL write with CAPTURE and SWEEP while a sweep is busy or pending answers SLVERR,
because its capture command is refused.

Resets
------

The port accepts no transfer (``awready``, ``wready`` and ``arready`` low) while either domain is in
reset, and gives no response (``bvalid`` and ``rvalid`` low) while ``cfg_rst_n`` is low. The exact
edges are in the specification, section Resets.

- A core reset alone closes the port first, then clears the datapath valid pipeline (so ``fec_valid``
  and every output fall to zero), returns WEIGHTk and TABLEn to their defaults, stops a sweep or
  capture and clears STATUS, PARITY, SWEEP_ERROR and SWEEP_UPDATES, then releases the core logic and
  opens the port four core cycles later. Configuration registers keep their values. An access
  accepted before the port closed completes with its normal response and data, a window read too. A
  write whose address or data alone was taken keeps it across the core reset and completes after the
  port opens again.
- A configuration reset alone closes the port as ``cfg_rst_n`` falls and returns ROW_SELECT, STEP,
  thresholds and levels to their defaults. A write whose address and data were both taken before the
  fall still takes effect, with no response. Every other access in flight is dropped, and no response
  that was waiting is given. In release 3.0 the port closed only with the synchronized reset, two
  cfg_clk edges later, and a response could be given in those edges. The datapath keeps running with its coefficients. A running sweep stops
  one core cycle before the registers change, so no update is made with the default settings, and a
  pending sweep is dropped. SWEEP_BUSY and SWEEP_PENDING clear, SWEEP_DONE stays clear, and WEIGHTk,
  TABLEn, PARITY, SWEEP_ERROR and SWEEP_UPDATES keep what they hold then. A capture goes on to its end.
- The first access presented when the port opens is accepted at that first open edge.
