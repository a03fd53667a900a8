Nannygai-PRC interface
======================

The block has three channel input streams, one descriptor input, three weight
output streams, a register port and scan. Streams and the descriptor are on
``clk``, the register port on ``reg_clk``. Every input goes to a flop and
every output comes from a flop. The one exception is ``wtP_ready``, which
passes through logic to the data inputs of the weight stream's flops: the
hold mux of the output register, the valid flop, the skid entry pointers and
count, and the slot release. It reaches no clock gate enable. Its paths end
at flops clocked with the other registers, inside the ``wtP_*`` input budget
of the timing constraints.

A registered copy of ``wtP_ready`` cannot replace it, because a beat moves on
the edge at which valid and ready are both high, and the copy shows ready one
edge late. Advancing on the copy drops a beat when ready falls, and closing
the output register's gate on it sends a beat twice when ready rises.

Ports
-----

===================  ====  =====  ===================================================
Port                 Dir   Width  Meaning
===================  ====  =====  ===================================================
``clk``              in    1      core clock, 1.0 GHz
``rst_n``            in    1      core reset, active low
``reg_clk``          in    1      register port clock, 250 MHz, asynchronous to clk
``reg_rst_n``        in    1      register port reset, active low
``chP_valid``        in    1      channel beat valid, P = 0, 1, 2
``chP_ready``        out   1      channel beat accepted
``chP_data``         in    64     two complex samples, I and Q in Q1.15
``chP_slot``         in    4      slot of the beat
``chP_last``         in    1      last beat of the burst (beat 15)
``desc_valid``       in    1      descriptor valid
``desc_ready``       out   1      descriptor accepted
``desc_data``        in    32     [3:0] slot, [8:4] cluster, [31:9] reserved (ignored)
``wtP_valid``        out   1      weight beat valid
``wtP_ready``        in    1      weight beat accepted
``wtP_data``         out   64     two complex weights, I and Q in Q1.15
``wtP_slot``         out   4      slot of the subband
``wtP_exp``          out   8      signed block exponent of the point's weights
``wtP_err``          out   1      the subband failed
``wtP_last``         out   1      last beat of the slot (beat 15)
``reg_req``          in    1      access request, a level
``reg_ack``          out   1      access acknowledge, a level
``reg_we``           in    1      write enable
``reg_addr``         in    12     word address
``reg_wdata``        in    32     write data
``reg_rdata``        out   32     read data, valid while reg_ack is high
``scan_en``          in    1      scan shift enable
``scan_in``          in    8      scan chain inputs
``scan_out``         out   8      scan chain outputs
===================  ====  =====  ===================================================

Streams
-------

All streams use valid and ready. A beat moves on a rising edge of ``clk``
with both high. Once valid is high the sender holds the beat until it moves.
The block's ready comes from a flop and is low throughout a core reset. An
input stream's ready may wait for valid: it is low while the stream is idle,
so the port registers are not clocked, and rises two cycles after valid when
the beat can be taken. A burst then moves at one beat a cycle. The
descriptor port takes at most one descriptor every two cycles.

Channel streams
~~~~~~~~~~~~~~~

A burst writes one slot of the point's channel bank: 16 beats, beat b
carrying antenna port b / 2 and layers 2(b mod 2) and 2(b mod 2) + 1 in the
layout of the specification, with ``chP_last`` on beat 15. A beat for a slot
that is full or claimed waits, unless the framing rules take its burst at
once, and so does every beat behind it. Up to two beats of such a burst are
taken into the port's input registers and wait there. They are checked once
the slot is empty. A burst may pause at any beat. The framing rules and the
descriptor order rule are given in the specification.

Descriptor
~~~~~~~~~~

A descriptor names a slot and a cluster. It is taken into a holding register
when ``desc_ready`` is high and accepted from there once the slot is full and
unclaimed in all three channel banks, empty in all three weight banks, and
the scheduler's two-entry job queue has room.
``desc_ready`` stays low while the holding register is occupied. At
acceptance the cluster's sigma^2 and phase offsets are copied, so a later
write to the cluster affects later descriptors only. Descriptors are accepted
in the order received. Two descriptors for the same slot are processed in
turn, the second after the first one's channel slot is released.

Weight streams
~~~~~~~~~~~~~~

Each stream sends the slots of its point in the order in which their
descriptors were accepted, as 16 beats with ``wtP_last`` on beat 15. ``wtP_slot``, ``wtP_exp`` and
``wtP_err`` are constant over a slot. A weight of the slot has the value
mantissa x 2^wtP_exp. One stalled stream blocks the others only once its
pending slots hold back the slot interlock.

Register port
-------------

Accesses use a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``.
2. The block captures them, performs the access in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``, and the block then drops ``reg_ack``.

The host must hold its address and data from raising ``reg_req`` until it
sees ``reg_ack``. An access takes about six ``reg_clk`` cycles.

Registers
~~~~~~~~~

Word addresses. Unlisted addresses read as zero and ignore writes. Unlisted
bits read as zero. Counters
wrap at 2^32, are cleared by a core reset and ignore writes.

=================  ======  ===============  ==============================================
Address            Access  Reset            Contents
=================  ======  ===============  ==============================================
0x000              RO      0x4E474931       identification
0x001              RO      0                [0] a subband is in flight, [1] a descriptor waits
                                            in the holding register, [4:2] subbands in
                                            flight (at most five); a subband is in
                                            flight from acceptance until its channel slot
                                            is released
0x002              RO      0                subbands completed (all three weight slots
                                            written)
0x003              RO      0                subbands failed by a pivot
0x004              RO      0                subbands failed by a framing error
0x005 to 0x007     RO      0                framing errors on stream 0, 1, 2
0x010              RW      0                staged sigma^2 (cleared by the register
                                            port reset)
0x011              RW      0                staged phases: [11:0] point 0, [27:16] point 1
                                            (cleared by the register port reset)
0x100 + 4c         RW      none             cluster c sigma^2 (c = 0 to 31)
0x101 + 4c         RW      none             cluster c phases: [11:0] point 0, [27:16]
                                            point 1
0x102 + 4c         RW      none             cluster c phase of point 2, [11:0]
=================  ======  ===============  ==============================================

A write to 0x100 + 4c or 0x010 loads the staged sigma^2, and a write to
0x101 + 4c or 0x011 loads the staged phases, whatever the cluster. A write to
0x102 + 4c commits the staged sigma^2, the staged phases and its own data
[11:0] to cluster c in one cycle, and leaves the staged words unchanged.
Software therefore writes the three words of a cluster in address order. Reads of 0x100 to 0x17F return the committed
entry. The table has no reset and keeps its contents over both resets.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================  =============================================
Case                                          Outcome
============================================  =============================================
Commit to cluster c in the cycle a            The descriptor takes the entry as it stood
descriptor for c is accepted                  before the commit
Staging writes for c, descriptor for c        The descriptor takes the old entry; staged
accepted before the commit                    words are never used until committed
Two descriptors for the same slot             The second waits until the first's channel
                                              slot is released and its weight slots are
                                              empty again
Fetch read and ingest write on one            The read goes first; the beat waits a cycle
channel bank
Aligner write and readout read on one         The write goes first; the beat waits a cycle
weight bank
Two streams finish slots in one cycle         Independent; each stream has its own queue
Counter increment and register read in one    The read returns the value before the
cycle                                         increment
Core reset during a register access           The access completes after the reset ends
Register port reset during an access          The access is abandoned; a write already
                                              performed stays. The host drops reg_req
                                              while reg_rst_n is low; a request held high
                                              across the reset is performed again
============================================  =============================================
