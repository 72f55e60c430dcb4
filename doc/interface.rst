Interface
=========

The host sees the chip through an SPI slave and one interrupt line. Sample
data arrives on eight serial ADC lanes, and two transmit keys leave on a timer
started by ``sync_in``.

Ports
-----

==============  ====  =========  =================================================
port            dir   clock      function
==============  ====  =========  =================================================
clk_core        in    own        core clock, 117.5 MHz (8.51 ns), 117.5 to 130 MHz (7.69 ns) on the 130 MHz part, scan clock in test mode
rst_n           in    async      chip reset, active low
test_mode       in    static     1 selects the scan clocks and bypasses reset synchronizers
scan_en         in    clk_core   scan shift enable
scan_in[7:0]    in    clk_core   scan chain inputs
scan_out[7:0]   out   clk_core   scan chain outputs
adc_clk         in    own        ADC bit clock, 50 MHz, asynchronous to clk_core
adc_data[7:0]   in    adc_clk    one serial lane per element, MSB first
adc_cnv         out   adc_clk    convert start, high for 4 cycles at frame start
adc_gain[3:0]   out   adc_clk    ``ADC_GAIN`` register
spi_sclk        in    own        SPI clock, mode 0, up to 10 MHz, runs only inside frames
spi_cs_n        in    async      SPI select, active low
spi_mosi        in    spi_sclk   sampled on the rising edge
spi_miso        out   spi_sclk   changes after the falling edge, sampled at the next rising edge, high impedance while spi_cs_n is high
irq             out   clk_core   level, ``STATUS & IRQ_MASK`` not zero
sync_in         in    async      transmit sync, synchronized by two flops
tx_key[1:0]     out   clk_core   transmit key pulses
==============  ====  =========  =================================================

ADC frame
---------

A frame is 50 adc_clk cycles, counted from 0 after the ADC domain's reset.
``adc_cnv`` is high in cycles 0 to 3. Bit ``15 - k`` of every lane is taken at
the rising edge that ends cycle ``8 + k`` (k = 0 to 15). The ADC changes a lane
after the rising edge. One frame is one sample of every element.

SPI frame
---------

Mode 0, most significant bit first. ``spi_cs_n`` falls with ``spi_sclk`` low.

==============  ==========  ==========================================
clock edges     line        content
==============  ==========  ==========================================
1               mosi        R: 1 for a read, 0 for a write
2 to 16         mosi        word address [14:0]
17 to 48        mosi        write data [31:0] (writes only)
17 to 24        miso        turnaround (reads only)
25 to 56        miso        read data [31:0] (reads only)
==============  ==========  ==========================================

A write is requested at the 48th rising edge, a read at the 16th. Clocks after
the last bit are ignored until ``spi_cs_n`` rises. A rise of ``spi_cs_n`` before
the 48th edge of a write drops the write. A read aborted after the 16th edge has
still been performed, which only matters for the high-word hold of the 64-bit
windows. ``spi_miso`` is driven while ``spi_cs_n`` is low. As in SPI mode 0,
each bit changes after a falling edge of ``spi_sclk`` and the host samples it
at the next rising edge. After that rising edge the bit holds for the high
time of ``spi_sclk`` plus at least 2.33 ns, the shortest delay from the
``spi_sclk`` pad to the ``spi_miso`` pad at the fast corner with 5 pF
(run r11), which is 52.3 ns at 10 MHz with equal halves. During the
turnaround it is 0, except the 8th turnaround bit, which is 1 when the core
was in reset and the read was refused. The data is then zero. ``spi_cs_n`` stays high for at least 100 ns
between frames. A request is finished long before the next frame's request,
which comes 16 edges (1.6 us) into that frame at the earliest.

The turnaround of 800 ns (94 core cycles at 117.5 MHz, 104 at 130 MHz) covers
the request crossing into the core (3 cycles), the wait for the memory (at most
60 cycles for the state store and history, 2 for the code store and registers)
and the read (3 cycles). These are cycles of the clock at the ``clk_core``
pad, and their 66 fit the turnaround at both clocks.

Registers
---------

Word addresses. Unlisted addresses read 0 and ignore writes, and so do the
bits outside a register's listed fields, so a 16-bit gain reads back
zero-extended. All registers
reset to 0 except ``INT_COUNT``, which resets to 2. ``REVISION`` and
``SYNC_CTRL`` were added in release 1.1, so ``REVISION`` reads 0 in release
1.0, 0x00010001 in releases 1.1 to 1.3 and 0x00010004 in release 1.4. The
two parts have release 1.4's function, and no register tells them apart.
Releases 1.0 to 1.3 differ from release 1.4 in four points:

* the carrier loop takes ``Q_P`` with the sign of ``I_P`` and can settle half
  a turn from the signal
* a code-phase write to a channel whose chip waits can stop the correlator
  until that channel completes again
* an adjustment pending while ``CTRL.adc_reset`` stops the frames can be lost,
  which leaves the range one sample off
* ``CTRL.adc_reset`` clears ``adc_gain``

======  ============  ====  ==========================================================
addr    name          acc   fields
======  ============  ====  ==========================================================
0x0000  ID            RO    0x5553424C
0x0001  CTRL          RW    [0] soft_reset (write 1; reads 0), [1] adc_reset;
                            both set give the soft reset and a short ADC reset,
                            which restarts the ADC frame, and CTRL reads 0 after
0x0002  STATUS        W1C   [0] results_ready, [1] overrun, [2] adc_frame_error,
                            [3] sync_seen, [4] hist_saturated
0x0003  IRQ_MASK      RW    [4:0], one bit for each STATUS bit
0x0004  NCO_STEP      RW    [31:0] mixer phase step per sample
0x0005  TRACK_EN      RW    [11:0] one bit per transponder
0x0006  INT_COUNT     RW    [10:0] chips per integration, 2 to 2,047 (0 and 1 act as 2)
0x0007  ADC_GAIN      RW    [3:0] driven on ``adc_gain``
0x0008  PLL_SHIFT     RW    [4:0]
0x0009  KP            RW    [15:0] signed, carrier phase gain
0x000A  KI            RW    [15:0] signed, carrier frequency gain
0x000B  DLL_THRESH    RW    [31:0] unsigned
0x000C  KA            RW    [15:0] signed, array-phase gain
0x000D  KR            RW    [15:0] signed, range gain
0x000E  KV            RW    [15:0] signed, rate gain
0x000F  KB            RW    [15:0] signed, bearing gain
0x0010  KEY0_OFFSET   RW    [23:0] core cycles from the sync edge
0x0011  KEY0_WIDTH    RW    [23:0] core cycles
0x0012  KEY1_OFFSET   RW    [23:0]
0x0013  KEY1_WIDTH    RW    [23:0]
0x0014  SAMPLE_COUNT  RO    [31:0] frames written since core reset
0x0015  CHIPS_SERVED  RO    [31:0] correlator jobs finished
0x0016  BUSY_CYCLES   RO    [31:0] correlator busy cycles
0x0017  SCRATCH       RW    [31:0] no function
0x0018  REVISION      RO    0x00010004 (release 1.4: major [31:16], minor [15:0])
0x0019  SYNC_CTRL     RW    [0] falling: 1 selects the falling edge of the
                            synchronized ``sync_in``, 0 the rising edge
======  ============  ====  ==========================================================

STATUS bits are set by their event and cleared by writing 1. An event in the
same cycle as the clearing write wins, so the bit stays set. ``irq`` follows
``STATUS & IRQ_MASK`` one cycle later.

Memory windows
--------------

==================  ===========  ==================================================
address             size         content
==================  ===========  ==================================================
0x0100 + c          96 words     code phase of channel c: [7:0] phase, [24:16] chip,
                                 [31] ready (read only)
0x1000 + w          256 words    code store word w
0x2000 + 2 n + h    1024 words   state store entry n, h = 0 low word, 1 high word
0x4000 + 0x400 b    3 x 1024     history bank b (0 to 2), entry n, word h
  + 2 n + h         words
==================  ===========  ==================================================

A code-phase write sets ``phase`` and ``chip`` and clears ``ready`` and any
pending code adjustment. Every chip of that channel that has not reached the
history is dropped (waiting, in the correlator or in its holding bank), and
the correlator goes on with the other ready channels. The code adjustment of
a chip that the history took before the write still arrives after it and is
applied to the written phase like any other. To restart a channel with no
adjustment, clear its transponder's ``TRACK_EN`` bit and wait one chip period
(200 us) before the write. ``phase`` must be below 200 and ``chip`` below 511.

The state store and history hold 64-bit entries, seen as two words, low word
first. A read of the low word reads the whole entry and holds its high word. A
read of the high word returns the word held by the last low-word read of either
window. A write of the high word is held, and a write of the low word stores
the held high word and the low word in one access. The read hold and the
write hold are separate registers, each serving both windows, and a core
reset clears both to 0. A high-word read before any low-word read therefore
gives 0, and a low-word write before any high-word write stores 0 above it.

Meeting requests
----------------

==========================================  ==========================================
requests                                    outcome
==========================================  ==========================================
host and correlator on the code store       the correlator first, the host within 2 cycles
host and an engine on the state store       whole sequences, the host between them, so
                                            an engine's update never straddles a host write
host and history or loop engine on history  the host only while both are idle, and a host
                                            write lands wholly before or after a chip's
                                            accumulation
buffer write and correlator read            the write, and the read repeats in the next cycle
history read-modify-write and loop read     never together, since the loop engine runs
                                            between history jobs
soft reset during an SPI frame              the frame's request is dropped, and a read
                                            gives zero with the reset flag
status clear and a new event, same cycle    the bit stays set
``SYNC_CTRL`` write and an edge of the      the edge is judged by the old setting; the
synchronized ``sync_in``, same core cycle   new one holds from the next cycle
``spi_cs_n`` rise inside a frame            the frame ends, a write is dropped, the
                                            request toggle does not change
two writes to the same register             applied in frame order
a frame ending while a request is pending   the new request waits until the pending
                                            one is done, and none is replaced or merged
host write and an engine on the same        the write is applied at once when the
entry, update far off                       store is free, not at the entry's update
host access and the completion sweep or an  either order: a read returns the entry as
arriving adjustment, one code-phase entry   it was before or after the channel's visit,
                                            and a write lands wholly before or after it
==========================================  ==========================================

Resets
------

``rst_n`` resets everything, and while it is low ``spi_miso`` is 0 whenever
``spi_cs_n`` is low. A soft reset (``CTRL.soft_reset``) resets the core
domain alone for 16 core cycles (136 ns at 117.5 MHz, 123 ns at 130 MHz):
registers, correlator, history, loop and filter engines and the sample
timeline. It keeps the SRAM contents, the ADC
domain and the SPI slave. While it lasts, SPI writes are dropped and reads
return zero with the reset flag, and a request that arrives during it is never
acted on later, and an ADC frame or a ``sync_in`` edge that reaches the core
while the reset lasts is dropped. A request arrives when its frame's request
reaches the core,
so a frame that starts during the reset and ends after it is acted on. The
reset flag reaches the SPI slave through a synchronizer on the SPI clock, so
a read whose request comes within about two SPI clock periods after the
reset ends can still return zero with the flag, while a write in that
window is applied. Host software reads again after such a refusal.

``CTRL.adc_reset`` holds the ADC domain in reset. No frames arrive, and the
frame watchdog sets ``adc_frame_error`` 160 core cycles after the last frame.
A frame takes 117.5 core cycles at 117.5 MHz and 130 at 130 MHz, so at
either clock the watchdog does not fire while frames arrive.
On release the ADC frame counter starts at 0, so ``adc_cnv`` rises one cycle
after the release reaches the ADC domain. ``adc_gain`` keeps ``ADC_GAIN``
through ``CTRL.adc_reset``, because its synchronizers and output register are
reset by ``rst_n`` alone, as the ADC hold register is. The first conversion
after the release therefore starts with the gain on the lines. While the
frames stop, the sums of the one chip whose job started after the last sweep
wait in the correlator, and reach the history after the first sweep that
follows the release, unless a code-phase write to their channel drops them.

The SPI frame logic is cleared while ``spi_cs_n`` is high, so a frame always
starts at edge 1.

Transmit keys
-------------

Every active edge of the synchronized ``sync_in`` sets ``STATUS.sync_seen``
and restarts a 24-bit counter of core cycles (it stops at its maximum). The
active edge is the rising one while ``SYNC_CTRL.falling`` is 0, after reset,
and the falling one while it is 1. ``tx_key[i]`` is high while
``KEYi_OFFSET <= count < KEYi_OFFSET + KEYi_WIDTH``. After reset the counter
stands at its maximum until the first active edge, so a key whose window
includes 2^24 - 1 is high from reset, and whenever the counter has stopped.

From the pin, with edge 0 the ``clk_core`` rising edge that first samples the
active level of ``sync_in``, ``tx_key[i]`` rises after edge
``KEYi_OFFSET + 3`` and falls after edge ``KEYi_OFFSET + KEYi_WIDTH + 3``.

Every count in core cycles is a count of cycles of the clock at the
``clk_core`` pad: the key offsets and widths, the key counter, the 16-cycle
soft reset, ``BUSY_CYCLES`` and the SPI turnaround in cycles. The board's
clock therefore sets the key timing, not the part. The 130 MHz part runs at
any core clock from 117.5 MHz to 130 MHz, and the cycle budgets of
the specification, given for 117.5 MHz and 130 MHz, hold between them. A
key offset of 1.000 ms is 117,500 cycles at 117.5 MHz and 130,000 at
130 MHz, and the 24-bit counter stops after 142.8 ms and 129.1 ms. No
register gives the clock or the part (section Registers), so host software
takes the clock frequency from the board. The Integration notes, section
Release 1.2: 130 MHz grade, give the conversion for each clock.

An edge is a change between the last two samples of the synchronizer's
output, so a write of ``SYNC_CTRL`` while ``sync_in`` is steady starts
nothing, and an edge of the other polarity neither starts nor stops the
counter. A falling edge reaches the counter and ``STATUS`` as many core
cycles after the pin changes as a rising edge does. A soft reset returns
``SYNC_CTRL`` to 0 like every other register.

``sync_in`` must hold each level for at least two core cycles (17.0 ns at
117.5 MHz, 15.4 ns at 130 MHz), or an edge may be missed. The synchronizer
and the previous level are reset by ``rst_n`` alone, to 0, so a soft reset
never makes an edge, and ``sync_in`` held high across a chip reset gives one
rising edge when the core reset ends.
