Interface
=========

The block ``vbus_decoder`` takes one 2,304-bit beat from the bond receivers
every core clock, corrects the eight RS(36,32) codewords in it and hands
2,048 data bits with eight uncorrectable flags to the L2 fabric six cycles
later. It never stalls. Error counts and a log of uncorrectable codewords are
read over the 32-bit management link. Each codeword is decoded by one
``rs_tile``. This note gives what is seen at the ports and in the
software-visible registers of both levels, with the timing that verification
needs.

Times are in core clock cycles unless stated. Edge E\ :sub:`n` is the rising
edge of ``core_clk`` that ends cycle n.

Code and lane mapping
---------------------

Symbols are elements of GF(2\ :sup:`8`) with primitive polynomial 0x11D and
alpha = 0x02. A codeword has 36 symbols. Symbol s is the coefficient of
x\ :sup:`s` of the codeword polynomial c(x). The code has generator
g(x) = (x + alpha\ :sup:`0`)(x + alpha\ :sup:`1`)(x + alpha\ :sup:`2`)(x + alpha\ :sup:`3`).
Data byte d (d = 0 to 31) is symbol d + 4. The check bytes, symbols 0 to 3,
are the coefficients of x\ :sup:`4` m(x) mod g(x), where
m(x) = sum of data byte d times x\ :sup:`d`. So every valid codeword has
c(alpha\ :sup:`j`) = 0 for j = 0 to 3.

Byte lane L of the bond bus is ``bond_data[8L+7:8L]`` (L = 0 to 287). It
carries symbol L / 8 (integer division) of codeword L mod 8. Bit b of lane L
is bond 8L + b. Codeword k is decoded by tile k (``u_tile_k``), so
``cw_data[8s+7:8s]`` of tile k is lane 8s + k.

The corrected output is in data order. Data byte d of codeword k is
``l2_data[256k+8d+7:256k+8d]``, and ``out_data[8d+7:8d]`` of the tile.

Clustered bond faults
~~~~~~~~~~~~~~~~~~~~~

Eight adjacent lanes belong to eight different codewords. A cluster of failed
bonds that spans at most eight lanes costs each codeword at most one symbol.
That holds for any cluster of at most 57 bonds at any alignment, and for a
64-bond cluster that starts at bit 0 of a lane. A 64-bond cluster that starts
inside a lane spans nine lanes, and codeword (first lane mod 8) then has two
symbol errors on every beat in which both of its failed symbols differ from
the sent data. See `Event rates`_ for what that does to the event path.

Decoding
--------

The decoder computes syndromes S\ :sub:`j` = r(alpha\ :sup:`j`), j = 0 to 3,
of the received word r(x), and then

- det = S1\ :sup:`2` + S0 S2, L1 = S0 S3 + S1 S2, L2 = S2\ :sup:`2` + S1 S3.

The locator degree and coefficients (lambda0, lambda1, lambda2) follow:

.. list-table::
   :header-rows: 1

   * - condition
     - degree
     - locator
   * - S0 = S1 = S2 = S3 = 0
     - 0
     - (1, 0, 0), which has no root
   * - det not 0
     - 2
     - (det, L1, L2)
   * - det = L1 = L2 = 0 and S0 not 0
     - 1
     - (S0, S1, 0)
   * - any other
     - invalid
     - uncorrectable

Position i (i = 0 to 35) is a root when
lambda0 + lambda1 alpha\ :sup:`-i` + lambda2 alpha\ :sup:`-2i` = 0. The
codeword is corrected when the degree is valid and the number of roots equals
the degree. Otherwise it is uncorrectable, and its data leave unchanged. At a
root i the error magnitude is

- e\ :sub:`i` = A alpha\ :sup:`i` + B, with A = lambda0 S0 / lambda1 and
  B = lambda0 S1 / lambda1 + S0.

A corrected codeword of degree 1 or 2 has one or two corrected symbols, which
may be check bytes. A word with three or more symbol errors can look
correctable and be miscorrected. That is a property of the code, and the
reference model gives the exact result for every input.

Tile ``rs_tile``
----------------

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``reset_n``
     - in
     - 1
     - reset, active low, synchronous to ``core_clk``
   * - ``cw_data``
     - in
     - 288
     - received codeword, symbol s at bits 8s+7 to 8s
   * - ``cw_valid``
     - in
     - 1
     - ``cw_data`` holds a codeword in this cycle
   * - ``cfg_correct_en``
     - in
     - 1
     - 1: correct data; 0: pass data unchanged, all else as with 1
   * - ``out_data``
     - out
     - 256
     - corrected data, byte d at bits 8d+7 to 8d
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` and the flags belong to a codeword in this cycle
   * - ``out_uncorrectable``
     - out
     - 1
     - the codeword was found uncorrectable
   * - ``out_corrected``
     - out
     - 1
     - the codeword had one or two symbols corrected (decode result, also with
       ``cfg_correct_en`` = 0)
   * - ``event_valid``
     - out
     - 1
     - an event transfer is offered
   * - ``event_data``
     - out
     - 16
     - the transfer, see `Event transfers`_
   * - ``event_ready``
     - in
     - 1
     - the transfer is taken at the edge where valid and ready are both high
   * - ``event_dropped``
     - out
     - 1
     - high for one cycle for each codeword whose event was dropped because
       the queue was full, so drops in a row keep it high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (0 before scan insertion)

Every output comes straight from a register. ``event_data`` is meaningful
only while ``event_valid`` is high.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A codeword with ``cw_valid`` high in cycle t is captured at E\ :sub:`t`. Its
results are on ``out_data``, ``out_uncorrectable``, ``out_corrected`` with
``out_valid`` high in cycle t + 5, the same for every codeword. Its event is
written into the queue at E\ :sub:`t+5`, and a dropped event shows as
``event_dropped`` high in cycle t + 6. Codewords leave in the order they came.
``cw_valid`` may be high in every cycle.

While ``out_valid`` is low, ``out_data``, ``out_uncorrectable`` and
``out_corrected`` hold the values of the last codeword. ``out_uncorrectable``
and ``out_corrected`` are 0 after reset. ``out_data`` is unknown after
power-up until the first codeword leaves, and a reset leaves it unchanged.

``cfg_correct_en`` is sampled in the cycle in which the codeword is on the
outputs' inputs (cycle t + 4). It is meant to change only while no codeword is
in the tile. A codeword in the tile when it changes may be treated with either
value.

Reset
~~~~~

``reset_n`` is sampled at each edge. At an edge where it is low the tile
clears its pipeline valid bits, the event queue, the beat index,
``out_uncorrectable``, ``out_corrected`` and ``event_dropped``. The data path
and the queue entries have no reset. A codeword captured at an edge where
``reset_n`` is low is lost, as is every codeword in the tile at such an edge.
The first codeword accepted after reset is the one with ``cw_valid`` high at
the first edge at which ``reset_n`` is high. The minimum reset is one edge.

The beat index counts codewords that reach ``out_valid`` since reset. The
first codeword after reset has index 0. It wraps at 2\ :sup:`29`.

Event queue
~~~~~~~~~~~

Each tile has an event queue of 24 entries. A codeword that was corrected or
found uncorrectable writes one entry. A codeword with degree 0 writes none.

At E\ :sub:`t+5` the entry is written unless the queue holds 24 entries at the
start of cycle t + 5. A transfer that frees an entry at that same edge does not
make room for it. A codeword that finds the queue full is dropped,
``event_dropped`` is high in cycle t + 6, and the codeword is still counted by
``out_corrected`` or ``out_uncorrectable``.

Event transfers
~~~~~~~~~~~~~~~

``event_valid`` is high while the queue holds an entry. The head entry is
sent as one, two or four transfers, lowest position first, and is removed at
the edge of its last transfer. ``event_valid`` and ``event_data`` may change
only after a transfer or while ``event_valid`` is low. ``event_ready`` may be
high or low in any cycle.

.. list-table:: Corrected symbol (one transfer a symbol)
   :header-rows: 1

   * - bits
     - field
   * - 15
     - 0
   * - 14
     - 1 on the last transfer of the event
   * - 13:8
     - position s of the symbol, 0 to 35
   * - 7:0
     - error magnitude, the bits flipped in the received symbol

.. list-table:: Uncorrectable record (four transfers)
   :header-rows: 1

   * - transfer
     - bits 15:0
   * - 0
     - 1, then 2 zero bits, then beat index bits 28 to 16
   * - 1
     - beat index bits 15 to 0
   * - 2
     - S1 in bits 15:8, S0 in bits 7:0
   * - 3
     - S3 in bits 15:8, S2 in bits 7:0

Bit 15 of transfers 1 to 3 of a record carries data, so a receiver counts the
four transfers from the first.

Top level ``vbus_decoder``
--------------------------

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core domain reset, active low, asynchronous assertion
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 500 MHz, asynchronous to ``core_clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     -
     - management domain reset, active low, asynchronous assertion
   * - ``bond_data``
     - in
     - 2304
     - core
     - beat from the bond receivers
   * - ``bond_valid``
     - in
     - 1
     - core
     - ``bond_data`` holds a beat
   * - ``l2_data``
     - out
     - 2048
     - core
     - corrected data
   * - ``l2_uncorrectable``
     - out
     - 8
     - core
     - bit k: codeword k was uncorrectable
   * - ``l2_valid``
     - out
     - 1
     - core
     - ``l2_data`` and ``l2_uncorrectable`` hold a beat
   * - ``mgmt_req_valid``
     - in
     - 1
     - mgmt
     - request word offered
   * - ``mgmt_req_ready``
     - out
     - 1
     - mgmt
     - request word taken at this edge if valid is high
   * - ``mgmt_req_data``
     - in
     - 32
     - mgmt
     - request word
   * - ``mgmt_rsp_valid``
     - out
     - 1
     - mgmt
     - response word offered
   * - ``mgmt_rsp_ready``
     - in
     - 1
     - mgmt
     - response word taken at this edge if valid is high
   * - ``mgmt_rsp_data``
     - out
     - 32
     - mgmt
     - response word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of all clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - 1: reset synchronizers are bypassed, resets come from the pins
   * - ``scan_in``
     - in
     - 9
     -
     - chains 0 to 3 run through tiles 0 to 7, chains 4 to 7 are the top's
       ``core_clk`` flops, chain 8 its ``mgmt_clk`` flops
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs (0 before scan insertion)

``scan_en`` and ``test_mode`` are 0 in functional operation.

Data path
~~~~~~~~~

A beat with ``bond_valid`` high at E\ :sub:`n` is captured by the feeder
registers and reaches the tiles in cycle n + 1. Its corrected data and flags
are on ``l2_data`` and ``l2_uncorrectable`` with ``l2_valid`` high in cycle
n + 6, and the fabric takes them at E\ :sub:`n+6`. The latency is six cycles
for every beat, against the limit of 14. ``bond_valid`` may be high in every
cycle, so the throughput is one beat per cycle. While ``l2_valid`` is low the
data outputs hold the last beat, and ``l2_uncorrectable`` is 0 after reset.
``l2_data`` is unknown after power-up until the first beat, and a core reset
leaves it unchanged.

Error counters
~~~~~~~~~~~~~~

Each tile has a counter memory of 36 words of 64 bits, one word per position
s of its codeword, so word s of tile k counts lane 8s + k.

.. list-table:: Counter word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - corrected symbols in this lane, saturating at 65,535
   * - 16 + 6b + 5 : 16 + 6b
     - corrected flips of bond 8L + b (b = 0 to 7), saturating at 63

Every corrected-symbol transfer of tile k adds 1 to the symbol count of word
s and 1 to the flip count of each bit set in the magnitude.

Update timing
^^^^^^^^^^^^^

Each tile's event port meets a register slice R at the top, and R feeds the
tile's update unit. R has two entries, an output entry O and a second entry
S, each empty or holding one transfer. The tile and its update unit stand up
to 800 um apart, and R lets neither the ready nor a transfer cross that
distance in the cycle that decides it.

- The tile's ``event_ready`` is high in a cycle exactly when S is empty. It
  depends on nothing else in that cycle.
- The update unit is offered the transfer in O, when O is full.
- At an edge where O is empty or the update unit takes O's transfer, O
  receives S's transfer if S is full, else the tile's transfer if one is
  taken at that edge, else becomes empty; S becomes empty.
- At any other edge (O full and not taken), a transfer taken from the tile
  goes to S.

So R passes one transfer a cycle, keeps the tile's order, and delays each
transfer by at least one cycle. Core reset empties O and S.

The update unit has a holding register H for one transfer, a write stage W
and a bypass register B that holds the position and value of the word last
written. The update unit takes O's transfer in a cycle when H is empty or H
moves on in that cycle. A transfer taken from O at E\ :sub:`c` is in H in
cycle c + 1.

Cycle c counts from the core domain's release from reset. The reserved read
cycles are those with c mod 16 = 15. They belong to the configuration unit
whether it uses them or not.

For a corrected-symbol transfer of position s in H in cycle c:

- Let N be the word that B will hold in cycle c + 1: the word in W in cycle c
  if W is full, else B's own. A read is needed unless N is valid and is
  position s.
- If a read is needed and c is a reserved cycle, H waits. Otherwise H moves
  to W, and the read of word s is issued at E\ :sub:`c` if it is needed.
- In cycle c + 1, W takes the old value from B when B is valid and holds
  position s, else from the memory read when word s has been written since
  the last clear, else 0. It writes the new value at E\ :sub:`c+1`, loads B
  with it and marks word s as written.

So a steady fault on one lane updates once per cycle and issues no read.

Uncorrectable records
^^^^^^^^^^^^^^^^^^^^^

The update unit moves the four transfers of a record from H into an assembly
register, one a cycle. When it holds all four it asks the log writer. While it
waits for the grant, a record transfer in H waits too, and corrected-symbol
transfers behind it in H go on. The assembly register is free again in the
cycle after the grant.

Event log
~~~~~~~~~

The log holds 256 records of 64 bits.

.. list-table:: Log record
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - tile k
   * - 60:32
     - beat index
   * - 31:0
     - S3, S2, S1, S0 from bit 31 down

In each cycle the log writer grants one tile whose assembly register is full,
round-robin, starting from the tile after the one granted last. After reset
the search starts at tile 0. At the grant edge the record is written at
address ``held`` and ``held`` counts up, or, when 256 records are held,
``lost`` counts up (saturating at 65,535). The log keeps the first 256 records until it is
cleared.

Status counts
~~~~~~~~~~~~~

For each tile k the top counts, from the tile's outputs, codewords with
``out_corrected``, codewords with ``out_uncorrectable`` and cycles with
``event_dropped``. A codeword on ``l2_valid`` in cycle m is counted at
E\ :sub:`m+1`, and a drop of its event at E\ :sub:`m+2`. The counts are 32
bits and saturate. They do not depend on the event queue or on management
traffic.

Event rates
~~~~~~~~~~~

A single-symbol fault in every codeword gives each tile one transfer a cycle
on one fixed position, which the bypass serves at one update a cycle. No event
is dropped.

A 64-bond cluster that starts inside a lane gives one tile two transfers a
cycle on two positions in turn. Every update of that tile then needs a read
and waits in each reserved cycle, so it takes 15 transfers in 16 cycles and
about 15 of every 32 of its events are written. Once its queue is full, about
17 of every 32 of that tile's codewords are dropped and counted. Its counters
then hold only the updates of the written events. The other seven tiles drop
nothing.

Uncorrectable codewords on all tiles in every cycle offer more records than
the one log write a cycle. A tile hands over at most one record in five
cycles (four transfers and the grant), so eight busy tiles offer about 1.6
records a cycle. Records wait, queues fill and events drop.

Management link
~~~~~~~~~~~~~~~

Both directions use 32-bit words with valid and ready on ``mgmt_clk``. A word
is taken at an edge where valid and ready are both high. A packet is one or
two request words, or one to three response words. Requests are answered in
order. Once offered, ``mgmt_rsp_valid`` stays high with the same data until
the word is taken, and only a management reset withdraws it. A request word
that has not been taken may be changed or withdrawn.

Requests
^^^^^^^^

.. list-table:: Request header word
   :header-rows: 1

   * - opcode (bits 31:28)
     - request
     - other fields
     - words
   * - 0x1
     - register read
     - bits 11:0 register address
     - 1
   * - 0x2
     - register write
     - bits 11:0 register address, then one data word
     - 2
   * - 0x3
     - counter read
     - bits 10:8 tile, bits 5:0 position
     - 1
   * - 0x4
     - log read
     - bits 7:0 record index
     - 1

A request is taken with its last word. Bits not listed are ignored. Any
other opcode is a one-word request and gets a bad-request response.

Responses
^^^^^^^^^

.. list-table:: Response header word
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - status: 0 done, 1 bad request, 2 lost to a core reset
   * - 1:0
     - number of data words that follow
   * - 29:2
     - 0

.. list-table:: Data words of a done response
   :header-rows: 1

   * - request
     - data words
   * - register read
     - 1, the register
   * - register write
     - none
   * - counter read
     - 2, bits 31:0 of the word, then bits 63:32
   * - log read
     - 2, bits 31:0 of the record, then bits 63:32

A bad-request or lost response has no data words. A request is bad when its
opcode is unknown, its register address is not in the map, it writes a
read-only register, its position is 36 or more, or its record index is not
below ``held`` when the configuration unit takes the request up.

Up to four requests may be outstanding. A request is outstanding from the
edge that takes its last word to the edge that takes the last word of its
response. The request FIFO holds four requests, so it never stops the link
sooner than the limit of four. The link takes no request word while four are
outstanding, or while either domain is in reset (apart from the window after
a fall of ``core_rst_n`` given in `Resets`_).

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x52530100
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``correct_en`` to every tile's ``cfg_correct_en``; other bits
       read 0
   * - 0x002
     - ``COMMAND``
     - WO
     -
     - bit 0 clear counters, bit 1 clear log (``held`` and ``lost`` to 0),
       bit 2 clear status counts. The clears of one write take effect at the
       same edge. Reads 0
   * - 0x003
     - ``LOG_STATUS``
     - RO
     - 0
     - bits 8:0 ``held``, bits 31:16 ``lost``
   * - 0x010 + 4k
     - ``CORRECTED_k``
     - RO
     - 0
     - codewords of tile k corrected
   * - 0x011 + 4k
     - ``UNCORRECTABLE_k``
     - RO
     - 0
     - codewords of tile k uncorrectable
   * - 0x012 + 4k
     - ``DROPPED_k``
     - RO
     - 0
     - events of tile k dropped

k runs from 0 to 7. Change ``CONTROL`` only while no beat is in flight.

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration unit in the core domain takes one request at a time from
the request FIFO, carries it out and pushes its response into the response
FIFO, waiting while that is full. Event traffic has priority on both memory
ports, so counts and the log never depend on management traffic.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - counter read and an update of the same word
     - the read is issued in the first reserved cycle r after the unit takes
       the request, so within 16 cycles. It returns the word after every
       write up to E\ :sub:`r`: B's value if B holds that position in cycle
       r + 1, else the memory's, else 0 for a word not written since the last
       clear
   * - update in a reserved cycle
     - goes on only if it needs no read
   * - clear of the counters and an update
     - the clear takes effect at one edge E\ :sub:`x`. It marks every word
       unwritten and empties B. An update written at E\ :sub:`x` is lost, and
       every later one counts from 0, also one whose read was issued before
       E\ :sub:`x`
   * - log write and log read
     - the write goes first. The read is issued in the first cycle with no
       log write (a grant while 256 records are held writes nothing), so it
       waits at most 256 cycles
   * - clear of the log and a grant
     - a record granted at the clear's edge is discarded and counted nowhere
   * - clear of the status counts and an increment
     - the clear wins
   * - a codeword and a full queue
     - dropped and counted, see `Event queue`_
   * - a record and a full log
     - counted in ``lost``
   * - two tiles' records
     - round-robin, see `Event log`_
   * - write of ``CONTROL`` and codewords in flight
     - either value, see `Registers`_

Resets
~~~~~~

Each reset is asserted asynchronously and released synchronously to its own
clock by a two-flop synchronizer. In ``test_mode`` the synchronizers are
bypassed. Both clocks must run during a reset, and each reset must stay low
for at least 32 ns. That covers both synchronizers, the three flops that carry
each domain's reset into the other and the handshake that clears the FIFOs.
Outside a reset either clock may stop. The link then waits until it runs
again.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves
   * - ``core_rst_n``
     - the tiles, feeder valid, update units, word-written flags, bypass,
       assembly registers, log ``held`` and ``lost``, status counts,
       ``CONTROL``, the configuration unit, both FIFOs, and in the management
       domain every outstanding request, each of which gets a lost response
     - counter and log memories (unreadable until written again), a
       response already held in the management domain, a half-received
       request, which its data word then completes
   * - ``mgmt_rst_n``
     - the management domain, both FIFOs, the request being carried out in
       the configuration unit with its memory read and response
     - ``CONTROL``, counts, counter memories, log, everything in the tiles.
       A request taken up just before may still take effect, at the latest
       at the fourth rising ``core_clk`` edge after ``mgmt_rst_n`` falls (the
       fifth if the fall falls in the setup window of the first)

The core domain's synchronized reset is registered once more before it
reaches the tiles and the top's core registers, so every core register sees it
at the same edge. The core domain is in reset from the second rising edge of
``core_clk`` after ``core_rst_n`` falls. It is out of reset from the fourth
rising edge after ``core_rst_n`` rises (the fifth if the rise falls in the
setup window of the first). A beat with ``bond_valid`` high at that edge is
the first one taken. Beats taken before an edge where the core domain is in
reset and not yet on ``l2_valid`` are lost, and so are beats offered while it
is in reset. The cycle that ends with the first edge out of reset is cycle 0
of the count that places the reserved read cycles.

The link takes requests again when both domains are out of reset and the
FIFO clear has ended: ``mgmt_req_ready`` rises no later than 16
``mgmt_clk`` cycles after the later release. While either domain is in reset
``mgmt_req_ready`` is low, apart from a short window after ``core_rst_n``
falls. After ``core_rst_n`` falls, ``mgmt_req_ready`` can still be high at the
first and second ``mgmt_clk`` edges and is low after the second (the third if
the fall meets the setup window of the first). A request taken at those edges
is outstanding at the reset and gets a lost response. A core reset alone
does not touch a response that is already offered or held, so the fabric
always gets whole packets. Lost responses follow it, one per outstanding
request, before any newer response.

The management domain is in reset from the fall of ``mgmt_rst_n``, when
``mgmt_req_ready`` and ``mgmt_rsp_valid`` go low at once, to the third rising
``mgmt_clk`` edge after its rise (the fourth if the rise falls in the setup
window of the first). ``mgmt_rsp_valid`` stays low while the domain is in
reset.
