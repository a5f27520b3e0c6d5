Besra-TC interface
==================

This is what is seen at the ports and registers of ``besra_tc`` and
``besra_tile``. The behaviour behind it is in the specification.

Ports of besra_tc
-----------------

All data ports are sampled and driven on the rising edge of their clock. Port
budgets count from the mean clock arrival at the registers, and the minimum
input and output delays are 0 ps.

=========================== === ===== ============ ======= ===========================================
Port                        Dir Width Clock        Edge    Meaning
=========================== === ===== ============ ======= ===========================================
``clk_core``                in  1                  north   core clock, 1.0 ns
``clk_fabric``              in  1                  north   fabric clock, 2.0 ns, edge-aligned
``rst_core_n``              in  1     async        north   core reset, active low
``rst_fabric_n``            in  1     async        north   fabric reset, active low
``stream_in_data``          in  256   clk_core     west    32 FP8 elements, element k at [8k+7:8k]
``stream_in_valid``         in  1     clk_core     west    a vector is on ``stream_in_data``
``stream_in_credit``        out 1     clk_core     west    one credit returned to the west sender
``stream_out_data``         out 256   clk_core     east    the vector passed east, one cycle later
``stream_out_valid``        out 1     clk_core     east    ``stream_in_valid`` one cycle later
``stream_out_credit``       in  1     clk_core     east    one credit from the east neighbour
``fill_data``               in  256   clk_fabric   north   one row of a block, element k at [8k+7:8k]
``fill_addr``               in  9     clk_fabric   north   [8:5] block, [4:0] row
``fill_valid``              in  1     clk_fabric   north   a fill beat is offered
``fill_ready``              out 1     clk_fabric   north   the beat is taken when valid and ready
``result_data``             out 256   clk_core     south   tile t's FP32 result at [32t+31:32t]
``result_valid``            out 1     clk_core     south   a result beat is offered
``result_last``             out 1     clk_core     south   the last beat of the job
``result_ready``            in  1     clk_core     south   the beat is taken when valid and ready
``axi_awaddr``              in  12    clk_fabric   north   AXI4-Lite write address
``axi_awvalid``             in  1     clk_fabric   north
``axi_awready``             out 1     clk_fabric   north
``axi_wdata``               in  32    clk_fabric   north
``axi_wstrb``               in  4     clk_fabric   north   byte strobes
``axi_wvalid``              in  1     clk_fabric   north
``axi_wready``              out 1     clk_fabric   north
``axi_bresp``               out 2     clk_fabric   north   OKAY (0) or SLVERR (2)
``axi_bvalid``              out 1     clk_fabric   north
``axi_bready``              in  1     clk_fabric   north
``axi_araddr``              in  12    clk_fabric   north   AXI4-Lite read address
``axi_arvalid``             in  1     clk_fabric   north
``axi_arready``             out 1     clk_fabric   north
``axi_rdata``               out 32    clk_fabric   north
``axi_rresp``               out 2     clk_fabric   north   always OKAY
``axi_rvalid``              out 1     clk_fabric   north
``axi_rready``              in  1     clk_fabric   north
``scan_en``                 in  1                  north   scan shift enable
``test_mode``               in  1                  north   test mode, opens every clock gate
``scan_in``                 in  40                 north   chain inputs: [4t+3:4t] tile t, [39:32] top
``scan_out``                out 40                 north   chain outputs, numbered as ``scan_in``
=========================== === ===== ============ ======= ===========================================

A transfer on ``stream_in_`` needs no ready: the sender holds a credit for it.
``fill_`` and ``result_`` are valid/ready ports, on which the offering side
holds data, address and ``last`` stable until the beat is taken. AXI4-Lite
follows the AMBA AXI4-Lite protocol without ``prot`` signals. The slave takes a
write when both its address and its data are offered, and has one write and
one read outstanding at a time.

Ports of besra_tile
-------------------

Every tile port is synchronous to the tile's ``clk_core``, which is the top's
gated clock for that tile.

=================== === ===== ===============================================================
Port                Dir Width Meaning
=================== === ===== ===============================================================
``clk_core``        in  1     gated core clock
``rst_n``           in  1     synchronous reset, active low
``vec_data``        in  256   stream vector
``vec_valid``       in  1     a vector is presented
``vec_acc``         in  5     accumulator ``j``
``vec_first``       in  1     first slice of the reduction: start from +0
``vec_last``        in  1     last slice: load the result register
``vec_swap``        in  1     first vector of a slice: swap in the shadow operand
``vec_format``      in  2     [0] stream operand, [1] stationary operand: 0 E4M3, 1 E5M2
``load_data``       in  64    one word of the stationary operand, element 8w+i at [8i+7:8i]
``load_valid``      in  1     a load beat is presented
``load_word``       in  2     word ``w`` of the shadow register
``hold``            in  1     freeze the vector path
``sum_data``        out 32    FP32 result
``sum_valid``       out 1     a result, for exactly one cycle
``scan_en``         in  1     scan shift enable
``test_mode``       in  1     test mode
``scan_in``         in  4     chain inputs
``scan_out``        out 4     chain outputs
=================== === ===== ===============================================================

``vec_acc``, ``vec_first``, ``vec_last``, ``vec_swap`` and ``vec_format`` are
taken with each vector and may change from one vector to the next, within the
accumulator spacing and the load rules of the specification. A load beat
writes only word ``load_word`` of the shadow register.

Registers
---------

Registers are 32 bits wide at byte addresses on ``axi_``. Fields written with
their byte strobe low keep their value, and bits outside the fields read 0 and
ignore writes. Reads always answer OKAY. Unmapped addresses read 0 and ignore
writes, with OKAY. ``START`` reads 0. Writes to
``ID`` and ``STATUS`` have no effect and answer OKAY, except that a write to
``STATUS`` answers SLVERR during a core reset, as for every core-domain
register.

Fabric-domain registers are reset by ``rst_fabric_n``. Core-domain registers
are reset by the core reset, and a write to one answers SLVERR, with no
effect, while the core domain is in reset. Each reset leaves its registers at
0: ``JOB_SHAPE`` and ``SLICE0`` to ``SLICE15`` (fabric), ``ROW_CONTROL`` and
``RESULT_FLAGS`` (core).

A read whose address is taken after a write's response has been taken shows
that write's effect, in every register: the value written, a START's new job
in ``STATUS`` (``busy`` = 1, or ``done`` = 1 if it has ended, never the
``done`` of the job before), or the cleared ``RESULT_FLAGS`` bits, unless a
later beat set them again.

====== ================ ====== ====== ============================================================
Offset Name             Access Domain Fields
====== ================ ====== ====== ============================================================
0x000  ``ID``           RO     fabric 0x42544331
0x004  ``STATUS``       RO     core   [0] core_reset, [1] busy, [2] fill_busy, [3] done,
                                      [4] stream_overflow
0x008  ``START``        WO     core   [0] write 1 to start a job
0x00C  ``ROW_CONTROL``  RW     core   [0] last_core: return credits without east credits
0x010  ``JOB_SHAPE``    RW     fabric [4:0] V, [12:8] S, [20:16] R, [24] col, [25] fx, [26] fw
0x014  ``RESULT_FLAGS`` RW1C   core   [0] result_inf, [1] result_nan (added in release 1.4)
0x018  ``REVISION``     RO     fabric 1 (added in release 1.4)
0x040  ``SLICE0``       RW     fabric [3:0] block, [5:4] offset; SLICE1 to SLICE15 follow at 4-byte steps
====== ================ ====== ====== ============================================================

``STATUS`` is read through the fabric domain's copy of the core state, taken
every ``clk_fabric`` cycle. ``core_reset`` is 1 while the core domain is in
reset. ``busy`` is 1 from an accepted START until the job's last result beat is
taken. ``fill_busy`` is 1 while any accepted fill beat is not yet written to the
banks. ``done`` is set when a job ends and cleared by the next START.
``stream_overflow`` is sticky until the next core reset. Every field reads 0
when the core domain leaves reset.

A change of the core state on a ``clk_core`` edge shows in reads whose address
is taken on the second ``clk_fabric`` edge after it or later; an earlier read
may show the state before. A read whose address is taken two or more
``clk_fabric`` cycles after a fill beat is taken shows ``fill_busy`` = 1 until
that beat is written.

``RESULT_FLAGS`` (added in release 1.4) tells software whether any result
beat taken since its last clear held a non-finite word. ``result_inf`` is set
on the ``clk_core`` edge that takes a beat on ``result_`` (valid and ready)
when any of the beat's eight FP32 words is an infinity (exponent 0xFF,
fraction 0), and ``result_nan`` when any is a NaN (exponent 0xFF, fraction not
0). Both bits are sticky across jobs and STARTs. Writing 1 to a bit clears it,
writing 0 leaves it, and a write with ``axi_wstrb[0]`` low changes nothing.
The core reset clears both. The register is read directly from the core
domain, so a read whose address is taken on a ``clk_fabric`` edge later than
the ``clk_core`` edge that took a beat shows that beat's flags, at most one
``clk_fabric`` cycle after the beat. The clear takes effect on the
``clk_core`` edge one cycle after the ``clk_fabric`` edge that takes the
write.

``REVISION`` (added in release 1.4) reads 1 and ignores writes, with OKAY.
Release 1.3 leaves the address unmapped, so it reads 0 there.

Where requests meet
-------------------

=================================================== ================================================================
Case                                                Outcome
=================================================== ================================================================
Fill write and load beat on one bank in one cycle   Never granted together: the load beat wins and the fill waits.
Fill beat to a block that a running job loads       Order free per word: the load sees the old or the new word.
Two fill beats on one bank                          Written in the order accepted, in different cycles.
Two fill beats on disjoint banks                    May be written in the same cycle.
AXI write to ``JOB_SHAPE`` or a slice while a job   OKAY; the running job keeps its copy, the next START takes it.
runs
START while a job runs                              SLVERR; the running job continues unchanged.
START with V, S or R out of range                   SLVERR; nothing starts.
START with ``axi_wstrb[0]`` low or bit 0 clear      OKAY and no effect; SLVERR during core reset.
START taken on the ``clk_core`` edge that takes     SLVERR; a START on any later edge starts the next job.
the job's last result beat
START or ``ROW_CONTROL`` write during core reset    SLVERR, no effect, from the first fabric edge after the core
                                                    reset is synchronized until the core domain is out of reset.
Fill beat during core reset                         Not accepted: ``fill_ready`` is low over the same window, one
                                                    ``clk_fabric`` cycle later at both ends. A beat offered on the
                                                    window's first edge is taken; after the reset the first beat
                                                    is taken one cycle after the first write can be.
Fill beat, AXI transfer during fabric reset         Not accepted: ready signals are low.
START, ``ROW_CONTROL`` or ``RESULT_FLAGS`` write    The write acts.
taken before a fabric reset begins, whose response
the reset loses
Fabric reset ends while the core is in reset        ``fill_ready`` stays low and core-domain writes answer
                                                    SLVERR until the core domain is out of reset.
AXI read and write of one register on one edge      Order free: the read returns the old or the new value.
``STATUS`` read just after START or a fill beat     Shows them after the delay stated for ``STATUS``, and may show
                                                    the state before if read earlier.
Vectors sent before START                           Held in the ingress FIFO, with no credit returned for them, until
                                                    a START; that job takes them in stream order, also when a core
                                                    reset ended the job before it in the middle of a slice.
Vector on ``stream_in_`` during core reset          Dropped: neither stored nor passed east.
Credits in flight across a core reset               Lost; both counts restart, the sender restarts from zero, and
                                                    initial credits follow 16 cycles after the reset ends.
First cycle after a reset ends                      The port behaves normally; a fill beat or AXI write offered on
                                                    the first fabric edge with ready high is taken.
Result beat during core reset                       ``result_valid`` is low; beats not yet taken are lost.
``RESULT_FLAGS`` clear and a beat that sets the     The set wins: a beat taken on the ``clk_core`` edge where the
same bit (added in release 1.4)                     clear takes effect, one cycle after the ``clk_fabric`` edge
                                                    that takes the write, keeps its flag. A beat taken earlier,
                                                    on the write's own edge included, is cleared.
``RESULT_FLAGS`` write during core reset (added in  SLVERR, no effect, over the window stated for START.
release 1.4)
=================================================== ================================================================
