Interface
=========

garonne_sic has four clock domains and five interfaces. Every port is a plain
scalar or vector, and every data port is registered close to its pin.

This specification covers releases 1.0, 1.1, 1.1-lp, 1.2, 1.2-hs and 1.3. Release 1.1
adds a counter clear and a version register (see Counter clear) and keeps the
ports, timing budgets and every other behaviour of release 1.0. It is made as
a change on the release 1.0 layout. Release 1.1-lp is release 1.1 laid out
again and behaves as release 1.1. Release 1.2 changes the equalizer's
centre coefficient after a clear (Resampler and equalizer arithmetic, section
Clear and initial state) and the value of VERSION, and keeps everything else
of release 1.1. It is made in the metal layers of the release 1.1 layout.
Release 1.2-hs is release 1.2 for a clk_dsp of 7.692 ns (130 MHz), laid out
again. It behaves as release 1.2, and where this specification gives a time
that follows from the clk_dsp period, the grade's value is given beside it.
Release 1.3 is release 1.2 with two faults mended and VERSION 0x0103, laid
out again. In releases 1.0 to 1.2-hs the DCD update can give one row the
wrong sign (Canceller arithmetic, section DCD update), and a partial set can
be completed with words of a later sample after words are lost at a full
sample FIFO (see Samples).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - clk_dsp
     - in
     - 1
     - 8.474 ns (7.692 ns in release 1.2-hs)
     - south
     - canceller, resampler and equalizer clock
   * - clk_fe
     - in
     - 1
     - 81.380 ns
     - north
     - front-end clock, FIFO write side
   * - clk_reg
     - in
     - 1
     - 40.000 ns
     - south
     - register port clock
   * - clk_rec
     - in
     - 1
     - 10.000 ns
     - west
     - recording bus clock
   * - rst_dsp_n, rst_fe_n, rst_reg_n, rst_rec_n
     - in
     - 1 each
     - asynchronous
     - south, north, south, west
     - active-low reset of each domain
   * - fe_valid
     - in
     - 1
     - clk_fe
     - north
     - a sample word is present
   * - fe_data
     - in
     - 36
     - clk_fe
     - north
     - {channel[3:0], re[15:0], im[15:0]}
   * - sym_valid
     - out
     - 1
     - clk_dsp
     - south
     - an output word is present
   * - sym_data
     - out
     - 32
     - clk_dsp
     - south
     - {re[15:0], im[15:0]}
   * - sym_ready
     - in
     - 1
     - clk_dsp
     - south
     - the decoder takes the word
   * - reg_req, reg_write
     - in
     - 1 each
     - clk_reg
     - south
     - request, and write (1) or read (0)
   * - reg_addr
     - in
     - 8
     - clk_reg
     - south
     - register index
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - south
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - south
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - south
     - read data, valid while reg_ack is high after a read, 0 otherwise
   * - rec_in
     - in
     - 136
     - clk_rec
     - west
     - recording bus from the storage subsystem
   * - rec_out
     - out
     - 136
     - rec_clk_out
     - east
     - recording bus onward
   * - rec_clk_out
     - out
     - 1
     - clk_rec forwarded
     - east
     - clock of rec_out
   * - scan_en
     - in
     - 1
     - each chain's clock
     - south
     - scan shift enable, also opens the regional clock gates
   * - scan_in, scan_out
     - in, out
     - 8 each
     - each chain's clock
     - south
     - scan chains, one bit a chain

Input and output budgets are given as the part of the period that lies
outside the block, counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - fe_valid, fe_data
     - func
     - 37 ns of 81.38 ns
     -
   * - sym_ready; sym_valid, sym_data
     - func
     - 3.4 ns of 8.474 ns (of 7.692 ns in release 1.2-hs)
     - 3.4 ns of 8.474 ns (of 7.692 ns in release 1.2-hs)
   * - reg_req, reg_write, reg_addr, reg_wdata; reg_ack, reg_rdata
     - func
     - 22 ns of 40 ns
     - 20 ns of 40 ns
   * - rec_in; rec_out against rec_clk_out
     - func
     - 5.0 ns of 10 ns
     - 5.0 ns of 10 ns
   * - every port
     - shift
     - 12 ns of 40 ns
     - 12 ns of 40 ns

Every input is driven by sg13g2_buf_4 and every output loads 20 fF.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. A reset of one domain leaves the other domains
running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - rst_dsp_n
     - 500 ns
     - canceller, equalizer region, symbol FIFO, status counters and
       STATUS.clears, settings shadows, FIFO read side, and through
       synchronizers the FIFO write side and the register side of the
       settings handshake
   * - rst_fe_n
     - 500 ns
     - FIFO write side, and through a synchronizer the FIFO read side
   * - rst_reg_n
     - 250 ns
     - register file, clear requests, CLEARED registers, status snapshot, and
       through a synchronizer the clk_dsp side of the settings handshake
   * - rst_rec_n
     - 50 ns
     - the recording bus output mask

The minimum lengths cover three cycles of the slowest clock whose side the
reset clears, plus the reset's own synchronizer. Resets may be asserted in
any order and together. At power-up every reset is held low for at least
500 ns while all clocks run.

No port accepts a transfer while the logic behind it is in reset:

- fe words presented while either side of the sample FIFO is in reset are
  discarded. After rst_fe_n rises, the words presented at the first three
  clk_fe edges are discarded and the word at the fourth edge is the first one
  kept, because the write side waits two clk_fe cycles for the read side's
  state through a synchronizer that its own reset cleared. After rst_dsp_n
  rises, the words presented at the first three clk_fe edges may be
  discarded and every word from the fourth edge on is kept, long before the
  memory clear ends;
- reg_ack stays low while clk_reg logic is in reset, and a request held across
  the release is answered after it;
- sym_valid is low while clk_dsp logic is in reset, and the symbol FIFO is
  emptied;
- rec_out is 0 while rst_rec_n is low (see Recording bus).

After rst_dsp_n ends, the block clears the tap, residual, reference and
equalizer memories (about 520 clk_dsp cycles), then waits for one transfer of
the register set (see Settings transfer). Only then does it read the sample
FIFO. STATUS.clear_done reads 1 from the first status snapshot after that.
A partial set cut by rst_dsp_n is not counted in DROPPED_SETS, because the
counters are reset with it.

Samples
-------

A sample set is nine words on fe_data with channels 0 to 8 in this order.
Channels 0 to 7 are the hydrophones and channel 8 is the projector reference.
re and im are two's complement. Words are written into a 16-word asynchronous
FIFO on every clk_fe edge at which fe_valid is 1; the 16 words include the
one presented to the clk_dsp side. A word that finds the FIFO full is
discarded, and from release 1.3 so is every later word up to the next
channel 0 that finds room, so that the partial set ends there as a restart.
A set whose channel 0 finds the FIFO full is then lost whole and not counted,
and a FIFO clear by either reset also ends the dropping.
Releases 1.0 to 1.2-hs discard only the word that finds the FIFO full, and a
partial set can then be completed by the later channels of another sample.

The clk_dsp side reads the FIFO into a staging buffer and checks the order:

- a word with the expected channel is kept, and channel 8 completes the set;
- a word with channel 0 in the middle of a set discards the partial set and
  starts a new one;
- any other channel (out of order, repeated, or above 8) discards the partial
  set and the word, and words are then discarded until a channel 0 arrives;
- a FIFO clear by either reset discards the partial set. A complete set
  that already waits in the staging buffer is kept by rst_fe_n.

DROPPED_SETS counts each discarded partial set once. Words discarded while
waiting for channel 0 after a discarded set are not counted again.

While no set waits in the staging buffer, a word reaches the framing within
two clk_fe cycles of the edge that sampled it. A partial set whose first word
was sampled two or more clk_fe cycles before rst_fe_n falls is therefore
counted once, and for a later fall it may be counted or not. The count is
made when the FIFO clear ends after rst_fe_n rises, and STATUS shows it only
from then.

The staging buffer holds one complete set while the canceller works on the
previous one. While it holds a waiting set, the FIFO is not read. Sets are
processed in arrival order. At the nominal rate of one set every 41.67 us
(4,917 clk_dsp cycles, 5,417 in release 1.2-hs) the FIFO never fills.

Output stream
-------------

sym_valid and sym_ready follow the usual valid/ready rule: a word moves at a
clk_dsp edge where both are 1, and sym_data holds while sym_valid is 1 and
sym_ready is 0. The output passes through a four-word symbol FIFO. A word that
finds it full is discarded and DROPPED_SYMBOLS counts it, unless a word
leaves at the same edge, in which case it is kept.

With CONTROL.out_residual = 0 the stream carries the equalizer's soft
symbols, one every second resampled sample. With CONTROL.out_residual = 1 it
carries, for every processed set, the eight canceller residuals in hydrophone
order 0 to 7, each as {re[15:0], im[15:0]}.

Register port
-------------

The register port is a four-phase handshake on clk_reg:

1. the host raises reg_req with reg_write, reg_addr and reg_wdata, and holds
   them until reg_ack rises;
2. the block raises reg_ack at the second clk_reg edge at which it samples
   reg_req high. For a read, reg_rdata is valid while reg_ack is 1 and holds
   the register's value in the clk_reg cycle before the edge at which reg_ack
   rises;
3. the host lowers reg_req;
4. the block lowers reg_ack at the second clk_reg edge at which it samples
   reg_req low. The next request may then begin.

Every address is acknowledged. Writes to read-only or unused addresses have no
effect and do not set STATUS.pending, and reads of unused addresses return 0.
Bits outside a register's fields read 0 and ignore writes.
The last column gives the release that introduced each register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
     - release
   * - 0x00
     - ID
     - RO
     - [31:0]
     - 0x00534943
     - block identifier
     - 1.0
   * - 0x01
     - CONTROL
     - RW
     - [0] cancel_en, [1] adapt_en, [2] eq_adapt_en, [3] out_residual
     - 0x7
     - subtract the estimate; adapt the canceller taps; adapt the equalizer;
       send residuals in place of symbols
     - 1.0
   * - 0x02
     - DCD
     - RW
     - [1:0] nu, [7:4] lambda_shift, [11:8] step_exp, [15:12] step_bits
     - 0x0CA92
     - updates per group and sample (0 stops updates); forgetting factor
       1 - 2^-lambda_shift; largest step 2^step_exp tap LSBs; step search
       depth Mb
     - 1.0
   * - 0x03
     - LAG_FLOOR
     - RW
     - [15:0]
     - 0x0010
     - no tap update while lag 0 (real part) is below this value, compared
       unsigned, so that 0x8000 and above stop every update
     - 1.0
   * - 0x04
     - RATE
     - RW
     - [23:0]
     - 0
     - resampler rate offset, two's complement, 2^-24 of the input rate
     - 1.0
   * - 0x05
     - EQ
     - RW
     - [3:0] eq_mu_shift
     - 0x7
     - equalizer LMS step 2^-eq_mu_shift
     - 1.0
   * - 0x06
     - CLEAR
     - WO, reads 0
     - [0] SETS, [1] DROPPED_SETS, [2] DROPPED_SYMBOLS, [3] CYCLES.largest
     - 0
     - a 1 requests a clear of that counter
     - 1.1
   * - 0x10
     - SETS
     - RO
     - [15:0]
     - 0
     - processed sample sets, saturating
     - 1.0
   * - 0x11
     - DROPPED_SETS
     - RO
     - [15:0]
     - 0
     - discarded partial sets, saturating
     - 1.0
   * - 0x12
     - DROPPED_SYMBOLS
     - RO
     - [15:0]
     - 0
     - output words lost at a full symbol FIFO, saturating
     - 1.0
   * - 0x13
     - CYCLES
     - RO
     - [12:0] last, [28:16] largest
     - 0
     - clk_dsp cycles from a complete set to its last tap write
     - 1.0
   * - 0x14
     - STATUS
     - RO
     - [0] clear_done, [1] pending, [3:2] clears
     - 0
     - memories cleared and settings loaded; a write not yet carried to
       clk_dsp; loads that cleared a counter, modulo 4
     - 1.0, clears 1.1
   * - 0x15
     - VERSION
     - RO
     - [15:8] major, [7:0] minor
     - by release
     - release of the block
     - 1.1
   * - 0x18
     - SETS_CLEARED
     - RO
     - [15:0]
     - 0
     - SETS before its last clear
     - 1.1
   * - 0x19
     - DROPPED_SETS_CLEARED
     - RO
     - [15:0]
     - 0
     - DROPPED_SETS before its last clear
     - 1.1
   * - 0x1A
     - DROPPED_SYMBOLS_CLEARED
     - RO
     - [15:0]
     - 0
     - DROPPED_SYMBOLS before its last clear
     - 1.1
   * - 0x1B
     - CYCLES_CLEARED
     - RO
     - [28:16] largest
     - 0
     - CYCLES.largest before its last clear
     - 1.1

STATUS.clears is counted on clk_dsp and only rst_dsp_n resets it. Like every
status field it is read from the snapshot of the last transfer. In release
1.0 the addresses 0x06, 0x15 and 0x18 to 0x1B are unused and STATUS[3:2]
reads 0. VERSION reads the release of the block:

.. list-table::
   :header-rows: 1

   * - release
     - VERSION (0x15)
   * - 1.0
     - 0, an unused address
   * - 1.1 and 1.1-lp
     - 0x0101
   * - 1.2 and 1.2-hs
     - 0x0102
   * - 1.3
     - 0x0103

Releases 1.1 and 1.1-lp read the same value because they have the same
function and register map, and so do releases 1.2 and 1.2-hs. Firmware that
needs the clk_dsp rate takes it from the board, not from VERSION.

The exact arithmetic of each field is given in the specification.

Settings transfer
-----------------

The register file lives on clk_reg. The canceller and equalizer use shadow
copies on clk_dsp, which are loaded by a handshake that runs continuously.
The clk_reg side offers the whole register set and waits; the clk_dsp side
loads it at the next boundary and returns a status snapshot taken in the same
cycle. In release 1.1 the offer also carries the clear requests (see Counter
clear). A boundary is any clk_dsp cycle in which no sample set is being
processed, the memories are not being cleared and the equalizer region is
idle. Settings and status therefore move even when no complete set arrives.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write while a set is being processed
     - the set finishes with the old values; the first set taken after the
       transfer that carries the write uses the new ones
   * - a write while a set is processed and the next set already waits
     - the waiting set is taken CYCLES.last + 13 clk_dsp cycles after the
       first one's take, with no load between them, and also runs with the
       old values; STATUS.pending stays 1 until the write is loaded
   * - sets arriving faster than they are processed
     - a waiting set is taken after every set and no boundary occurs, so no
       write is loaded, no clear acts and the status does not change until
       the input slows
   * - two writes before one transfer
     - the later values are carried; STATUS.pending stays 1 until they are
       loaded
   * - a write during a transfer in flight
     - carried by the next transfer
   * - a write while clk_dsp logic is in reset
     - acknowledged, and carried by the first transfer after the release
   * - rst_dsp_n alone
     - shadows return to reset values; the whole register set is carried
       again before the first set is processed. STATUS.pending keeps its
       value, and a write not yet loaded stays pending until the first
       transfer after the release carries it. The status snapshot is kept,
       so STATUS (clear_done, counters and clears) reads its values from
       before the reset until the first transfer after the memory clear
       completes; clear_done does not tell when the clear has ended
   * - rst_reg_n alone
     - register file and snapshot return to reset values, the transfer in
       flight is abandoned, and the reset values are carried at the next
       boundary. STATUS.pending returns to 0, because it records writes
       only, and the shadows equal the register file again after the next
       transfer
   * - a status read
     - returns the snapshot of the last transfer, never a counter in motion;
       counters never appear to decrease except after a reset or a clear

Counter clear
-------------

From release 1.1 the host can clear SETS, DROPPED_SETS, DROPPED_SYMBOLS and
CYCLES.largest without a reset and read the count that each clear removed.
The clear is carried by the settings transfer, acts at a boundary and returns
the counts that it removed in the transfer's snapshot.

A write to CLEAR sets a request bit on clk_reg for each 1 in reg_wdata[3:0].
Like any write to a writable register it sets STATUS.pending, so a write of 0
sets STATUS.pending and clears nothing. The request bits are copied into the
offered register set when a transfer starts and are then reset. A CLEAR write
in the clk_reg cycle in which a transfer starts sets them again at once, and
its bits go with the next transfer.

On clk_dsp the request bits of a transfer act only in its load cycle, the
clk_dsp cycle in which the offer is loaded, as clear strobes. Every counter
whose bit is 1 is cleared at the load edge, and STATUS.clears advances by one
if any bit is 1. The snapshot is taken at the
same edge, so it holds the counts and STATUS.clears as they were before the
clear. A DROPPED_SETS or DROPPED_SYMBOLS event in the load cycle is counted
after the clear, and that counter reads 1. SETS and CYCLES.largest never
change in a load cycle, because no set ends at a boundary (Pass schedule,
section Boundary). A saturated counter is cleared like any other. CYCLES.last
is not cleared.

A transfer completes when its snapshot reaches clk_reg and becomes the status
that the host reads. When a transfer that carried a clear completes, the
fields of its snapshot whose request bit was 1 are copied into the matching
CLEARED registers. Other fields and later transfers leave the CLEARED
registers as they are.

With the canceller at a boundary and the clocks at their specified periods,
transfers run back to back, one every five clk_reg cycles. The clk_dsp side
loads within the first clk_reg cycle after the start edge, and the transfer
completes at the fourth clk_reg edge after its start. The next transfer
starts at the edge after that. Counted from the clk_reg edge A at which reg_ack
rises for the CLEAR write, the clear proceeds as follows:

.. list-table::
   :header-rows: 1

   * - clk_reg edge
     - event
   * - A + 1
     - STATUS.pending is 1
   * - S, from A + 1 to A + 5
     - the transfer that carries the clear starts, at A + 5 when a transfer
       also started at edge A
   * - S + 4
     - that transfer completes, the CLEARED registers are written, and
       STATUS.pending returns to 0 unless a later write is waiting
   * - S + 9
     - the next transfer completes, and STATUS.clears shows the advance

When the canceller is processing a set, a load waits for the next boundary,
and the starts and completions that follow move by the same time.

The host clears counters as follows:

1. it reads STATUS and keeps STATUS.clears;
2. it writes CLEAR with a 1 for each counter to be cleared;
3. it reads STATUS until STATUS.pending is 0 and STATUS.clears has advanced
   by one, modulo 4;
4. it reads the CLEARED registers of the cleared counters.

The next CLEAR must not be written before step 4, because the transfer that
carries it overwrites the CLEARED registers. Writes to other registers during
the sequence only delay the fall of STATUS.pending. For SETS, DROPPED_SETS
and DROPPED_SYMBOLS, the sum of the CLEARED values read at the clears since
the last rst_dsp_n, plus the counter's present value, equals the number of
events since that reset. No event is lost or counted twice, until the counter
saturates at 65,535. For CYCLES.largest, the largest of these values is the
largest cycle count since the reset.

rst_reg_n alone resets the request bits, the CLEARED registers and the status
snapshot held on clk_reg. STATUS then reads 0 until the first transfer after
the release completes, which STATUS.clear_done = 1 shows. A clear whose
transfer has started when rst_reg_n falls may act or not, because the clk_dsp
side can still load the offer, which has no reset, in the two or three
clk_dsp cycles before the reset reaches it. The count in STATUS.clears, which
only rst_dsp_n resets, tells the host which happened. If it has not advanced,
the host writes CLEAR again and no event is lost. If it has, the counts that
the clear removed are lost.

rst_dsp_n alone resets the counters and STATUS.clears, and leaves the request
bits and the CLEARED registers as they are. A clear whose transfer is
abandoned by rst_dsp_n has its request bits returned, so the first transfer
after the release carries it, as it carries a CLEAR written while the clk_dsp
logic is in reset. That transfer loads while the sequencer waits after its
memory clear, before any sample is read, so it writes 0 into the CLEARED
registers of the cleared counters and STATUS.clears advances from 0 to 1.
The reset reaches the clk_reg side two or three clk_reg cycles after
rst_dsp_n falls, and a transfer that completes before then is not abandoned.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a clear in ordinary operation
     - the counters are cleared in the load cycle of the next transfer to
       start, its completion copies their counts before the clear into the
       CLEARED registers, and STATUS.clears advances at the completion of the
       transfer after it
   * - two CLEAR writes before one transfer
     - the request bits are ORed together, one clear acts on every counter
       named, and STATUS.clears advances by one
   * - a CLEAR write in the clk_reg cycle in which a transfer starts
     - carried by the next transfer, which starts five cycles later at a
       boundary
   * - a CLEAR write in the clk_reg cycle in which a transfer completes
     - carried by the next transfer, which starts in the following cycle
   * - a counter event in the load cycle
     - DROPPED_SETS or DROPPED_SYMBOLS counts it after the clear and reads 1,
       and the CLEARED register holds the count without it
   * - a clear at saturation
     - the CLEARED register reads 65,535, and the counter counts again from 0
   * - a CLEAR write while the clk_dsp logic is in reset
     - acknowledged, sets STATUS.pending, and carried by the first transfer
       after the release
   * - rst_reg_n before the transfer that carries the clear starts
     - the request bits are reset, the clear never acts and STATUS.clears does
       not advance
   * - rst_reg_n after that transfer starts and before the clk_dsp side loads
       it
     - the clear may act or not, and STATUS.clears tells which
   * - rst_reg_n after the load
     - the clear has acted, and the CLEARED registers read 0 whether or not
       the transfer has completed
   * - rst_dsp_n before the transfer that carries the clear starts
     - the request bits are kept, and the first transfer after the release
       carries the clear
   * - rst_dsp_n after that transfer starts and before the load
     - the request bits are returned, and the first transfer after the
       release carries the clear
   * - rst_dsp_n after the load and before the transfer completes
     - the clear has acted. If the transfer completes before the reset
       reaches the clk_reg side, the CLEARED registers get the counts before
       the clear. Otherwise the request bits are returned and the first
       transfer after the release carries the clear again.
   * - rst_dsp_n after the transfer completes
     - the clear is complete, and the reset then returns the counters and
       STATUS.clears to 0

Recording bus
-------------

rec_in is registered on the west edge and again on the east edge, which
drives rec_out. A word sampled from rec_in at clk_rec edge t appears on
rec_out after edge t + 1, so the bus is exactly two cycles long. rec_clk_out
is clk_rec, forwarded from the east stage's branch of the clock tree.

While rst_rec_n is low, rec_out is 0; it falls as soon as rst_rec_n falls.
After rst_rec_n rises, the first word shown is the one sampled at the third
clk_rec edge after the rise; words sampled at the first two edges, while the
synchronized reset was still asserted, are never shown. The recording bus has
no other state.
