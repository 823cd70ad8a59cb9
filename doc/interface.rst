==================
handloom interface
==================

handloom takes payload bytes of up to 512 flows on its ingress port and sends one 32-bit token for every syntactic event that its DFA tables mark, on the egress port. It is controlled and loaded over a register ring that links the twelve engines of the chip. This document gives what can be seen at the ports and in the registers, so that the engine can be verified from it. The internal design, the reset lengths and the Murphi results are in the handloom specification.

Ports
=====

.. list-table:: Ports of ``handloom``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, enters at the southwest corner
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous to ``clk`` and taken at ``clk`` edges
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous to ``ring_clk`` and taken at ``ring_clk`` edges
   * - ``ingress_tvalid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``ingress_tready``
     - out
     - 1
     - clk
     - Beat accepted when high with ``ingress_tvalid``
   * - ``ingress_tdata``
     - in
     - 256
     - clk
     - Payload, byte ``i`` at bits ``8i+7:8i``, byte 0 first in the stream
   * - ``ingress_tkeep``
     - in
     - 32
     - clk
     - Byte mask, a prefix of ones from bit 0
   * - ``ingress_tlast``
     - in
     - 1
     - clk
     - End of a segment, accepted and ignored
   * - ``ingress_tid``
     - in
     - 9
     - clk
     - Flow ID
   * - ``ingress_tuser``
     - in
     - 1
     - clk
     - First beat of a new connection
   * - ``egress_tvalid``
     - out
     - 1
     - clk
     - Token beat valid
   * - ``egress_tready``
     - in
     - 1
     - clk
     - Classifier takes the beat
   * - ``egress_tdata``
     - out
     - 128
     - clk
     - One token word per lane, word ``L`` at bits ``32L+31:32L``. With three lanes, word 3 is always zero
   * - ``egress_tkeep``
     - out
     - 16
     - clk
     - Bits ``4L+3:4L`` all set when word ``L`` carries a token. With three lanes, bits 15:12 are always 0
   * - ``egress_tlast``
     - out
     - 1
     - clk
     - The beat ends a message (see Tokens)
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring word valid
   * - ``ring_in_start``
     - in
     - 1
     - ring_clk
     - First word of a frame
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Ring word valid
   * - ``ring_out_start``
     - out
     - 1
     - ring_clk
     - First word of a frame
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - Ring word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs, tied low in the RTL

``ingress_tready``, every ``egress_*`` output and every ``ring_out_*`` output come straight from flops (through one port buffer). ``ingress_tvalid`` and ``ingress_tkeep[0]`` pass a few gates into the write enable of the skid FIFO, and the other ingress inputs go straight to its registers. The port budgets of the functional mode are 380 ps in and out for ``ingress_*``, 470 ps for ``egress_*`` and 2.2 ns for ``ring_*``. In scan shift every port has 4 ns in and out of the 10 ns period.

Ingress
=======

A beat is transferred in a cycle where ``ingress_tvalid`` and ``ingress_tready`` are both high. Its byte count is the number of leading ones in ``ingress_tkeep`` (1 to 32). A beat with ``ingress_tkeep[0]`` low carries no bytes and is accepted and dropped. Beats of different flows may interleave in any order, beat by beat, and the beats of one flow are parsed in the order they are accepted. ``ingress_tuser`` on a beat makes its first byte start from the initial context, so a reused flow ID does not inherit the old connection's state.

``ingress_tready`` is low from the third ``clk`` edge that sees ``rst_n`` low, during the clear walk, during a flush and while ``run_enable`` is 0. It also falls when the two-entry skid FIFO is full. It is registered, so it follows these conditions one cycle late, and a beat accepted in that cycle is kept in the FIFO. The dispatcher places at most one beat every two cycles, so the engine parses at its full rate only while beats average 6 bytes or more.

Tokens and egress
=================

A token word has four fields:

.. list-table:: Token word
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 31:23
     - flow
     - Flow ID
   * - 22:19
     - kind
     - Token kind, below
   * - 18:11
     - arg
     - Argument
   * - 10:0
     - offset
     - Low 11 bits of the stream offset of the byte that made the token, counted from 0 at the connection's first byte

.. list-table:: Token kinds
   :header-rows: 1

   * - Kind
     - Name
     - Made by
     - arg
   * - 1
     - METHOD
     - SP after the method
     - Method ID: GET 1, HEAD 2, POST 3, PUT 4, DELETE 5, CONNECT 6, OPTIONS 7, TRACE 8, PATCH 9, any other 0
   * - 2
     - TARGET
     - SP after the request target
     - 0
   * - 3
     - VERSION
     - CR after the request line's version
     - Minor version digit
   * - 4
     - STATUS
     - SP after the status code
     - First digit of the status code
   * - 5
     - FIELD
     - ':' after a field name
     - Field ID: Host 1, Content-Length 2, Transfer-Encoding 3, Connection 4, Content-Type 5, User-Agent 6, Accept 7, Cookie 8, Upgrade 9, Expect 10, any other 0
   * - 6
     - HEADERS_END
     - LF of the blank line
     - Framing: 0 none, 1 Content-Length, 2 chunked
   * - 7
     - CHUNK
     - LF of a chunk-size line
     - 0 data follows, 1 last chunk
   * - 8
     - MESSAGE_END
     - LF that ends a chunked message
     - 0
   * - 9
     - ERROR
     - First byte whose next state is ERROR
     - The state before the error
   * - 10
     - SMUGGLE
     - Stricter framing rule only
     -

Kinds 0 and 11 to 15 are not used. The arguments of METHOD, VERSION, STATUS and FIELD come from the table image, and the values above are those of the reference model's grammar.

An egress beat carries the tokens that the lanes made in one cycle. Word ``L`` holds lane ``L``'s token if that lane made one, and ``egress_tkeep[4L+3:4L]`` is then ``4'hf``. Words with their ``tkeep`` bits low carry no token and are zero. ``egress_tlast`` is set when the beat carries HEADERS_END with framing 0, MESSAGE_END or ERROR. The tokens of one flow leave in the order in which the flow's bytes were parsed, also when the flow moves between lanes. The order between flows is free.

As an example, flow 7 opens a connection with ``GET / HTTP/1.1`` CR LF ``Host: a`` CR LF CR LF. The bytes are at offsets 0 to 26, and the standard tables make these tokens:

.. list-table:: Tokens of a short request on flow 7
   :header-rows: 1

   * - Byte
     - Offset
     - Token
     - Word
   * - SP after GET
     - 3
     - METHOD(1)
     - ``0x0388_0803``
   * - SP after /
     - 5
     - TARGET(0)
     - ``0x0390_0005``
   * - CR after HTTP/1.1
     - 14
     - VERSION(1)
     - ``0x0398_080E``
   * - ':' after Host
     - 20
     - FIELD(1)
     - ``0x03A8_0814``
   * - Last LF
     - 26
     - HEADERS_END(0)
     - ``0x03B0_001A``

The last of these leaves in a beat with ``egress_tlast`` set. If it was the only token made in its cycle and came from lane 2, the beat has ``egress_tkeep`` = ``16'h0f00`` and ``0x03B0_001A`` in bits 95:64.

Register ring
=============

The ring is a chain of the engines' ring ports, driven and closed by a ring master outside the engines. A word moves on ``ring_in_valid``, and ``ring_in_start`` marks the first word of a frame. ``ring_out_*`` are registered, and with no frame to send ``ring_out_valid``, ``ring_out_start`` and ``ring_out_data`` are all 0.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Request (READ, WRITE)
     - Response
   * - 31:28
     - hop count
     - 0
   * - 27:24
     - op: 0 READ, 1 WRITE
     - op: 2 RESPONSE
   * - 23:16
     - count of words, 1 to 4
     - count of data words that follow (READ: the request's count, WRITE and BAD_FRAME: 0)
   * - 15:0
     - word address of the first word
     - status

A WRITE header is followed by ``count`` data words for the addresses ``address``, ``address + 1`` and on. A READ has no data words.

A node that receives a request header with a hop count other than 0 passes the frame on one ring cycle later, with the hop count decremented in the header and the other words unchanged. Responses and frames with other ops are passed on unchanged. A READ or WRITE with hop count 0 is for this engine and is not passed on. When all its words have arrived, the node performs it in the core and then sends a response frame, one word per ring cycle, whose data words are 0 if the status is not OK. If such a frame's count is outside 1 to 4, the node answers BAD_FRAME at once, with a count of 0, and drops the words that follow. A ring frame is addressed by hop count, so the engines need no ID strap.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - Performed
   * - 1
     - BUSY
     - Core in reset or clearing, nothing performed
   * - 2
     - REFUSED
     - Table access while running or before ``lanes_idle``, nothing performed
   * - 3
     - BAD_ADDRESS
     - A word's address is not in the map or not allowed for the op, or a table read found no answer, nothing performed
   * - 4
     - BAD_FRAME
     - count outside 1 to 4, nothing performed

A frame is checked word by word before anything is done, and it is performed only if every word is allowed, so a frame of several words is performed whole or not at all. The node answers BAD_FRAME itself, whatever the state of the core. For other frames the status follows this priority: BUSY if the core is in reset or clearing when the request arrives, else BAD_ADDRESS if any word's address is illegal, else REFUSED if any word is a table access that is not open. A table read that names a lane the engine does not have (CONTROL bits 5:4 at ``LANES`` or above) is illegal. A table read that gets no answer from its lane within 15 ``clk`` cycles is answered BAD_ADDRESS as well. The one exception to whole frames is a reset in the middle of performing one, see Where requests meet.

The ring master keeps one request outstanding at a time and waits for its response before it sends the next. A node is busy from the last word of a frame for itself until the last word of its response has left, and every word that reaches it in that time is dropped, frames for other engines included. After the response the node ignores words until the next ``ring_in_start``. A ``ring_in_start`` in the middle of a frame ends that frame, which is dropped. If that frame was being passed on, its first part has already left, and the next node drops it when it sees the new start. After a ring reset the node takes words from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, and it ignores every word until the first ``ring_in_start``.

After a ring reset, or after the node gave up on a core in reset, the node raises its next request to the core only when the core's acknowledge has been low for 15 ring cycles. The first access after a ring reset is therefore answered about 15 ring cycles later than usual. Frames for other engines pass at once.

Example: writing row 5 of the transition table in the third engine from the master (hop count 2). The row's words go to addresses ``0x2014`` to ``0x2017``.

.. list-table:: Four-word table write
   :header-rows: 1

   * - Word
     - Value
     - Meaning
   * - 0 (start)
     - ``0x2104_2014``
     - hop 2, WRITE, 4 words, address ``0x2014``
   * - 1
     - row bits 31:0
     - word 0 of row 5
   * - 2
     - row bits 63:32
     - word 1
   * - 3
     - row bits 95:64
     - word 2
   * - 4
     - row bits 127:96
     - word 3, the row is written

The first engine passes the header on as ``0x1104_2014`` and the second as ``0x0104_2014``. The third absorbs the frame, writes the row and answers ``0x0200_0000`` (RESPONSE, no data, OK), which the engines behind it pass on unchanged.

Example: reading STATUS of the first engine (hop count 0). The request is the single word ``0x0001_0002``. A stopped engine with new tables answers ``0x0201_0000`` followed by ``0x0000_000C`` (``tables_dirty`` and ``lanes_idle``). The same read during a core reset gets ``0x0201_0001`` followed by ``0x0000_0000``.

Register map
============

Addresses are word addresses. A WRITE to a read-only register and a READ of SNAPSHOT are BAD_ADDRESS, as is any address not listed (for example ``0x0009`` to ``0x0FFF``, ``0x1100`` and ``0x2400``).

.. list-table:: Core registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000``
     - ID
     - RO
     - ``0x484C_0103``: 'H', 'L', version 1, ``LANES`` (3) in bits 7:0
   * - ``0x0001``
     - CONTROL
     - RW
     - Bit 0 ``run_enable``, bits 5:4 lane read by table reads. Other bits read as 0
   * - ``0x0002``
     - STATUS
     - RO
     - Bit 0 running, 1 clearing, 2 ``tables_dirty``, 3 ``lanes_idle``, 4 ``all_slots_used``
   * - ``0x0003``
     - REFUSED
     - RO
     - Write frames answered REFUSED, 16 bits, saturating
   * - ``0x0004``
     - PARSED_BYTES
     - RO
     - Bytes parsed by all lanes (parse turns, not skipped body bytes), 32 bits, wraps
   * - ``0x0005``
     - CYCLES
     - RO
     - ``clk`` edges that find ``run_enable`` set (the edge of the CONTROL write that clears it counts, the edge of the write that sets it does not), 32 bits, wraps
   * - ``0x0006``
     - SNAPSHOT
     - WO
     - Any write copies PARSED_BYTES and CYCLES into the two registers below in the same cycle
   * - ``0x0007``
     - SNAP_PARSED_BYTES
     - RO
     - PARSED_BYTES at the last SNAPSHOT
   * - ``0x0008``
     - SNAP_CYCLES
     - RO
     - CYCLES at the last SNAPSHOT
   * - ``0x1000`` + r
     - STATE_TABLE
     - RW
     - State-table row r (r = 0 to 255)
   * - ``0x2000`` + 4r + w
     - TRANSITION_TABLE
     - RW
     - Word w of transition-table row r, w = 0 is bits 31:0

A core reset clears CONTROL, STATUS bits 2 and 4, REFUSED, PARSED_BYTES, CYCLES and the two SNAP registers. ``all_slots_used`` is set once every slot has held a flow since the last reset or flush. ``lanes_idle`` is set at the 17th ``clk`` edge after the one at which a CONTROL write clears ``run_enable``, or later while a lane still has a turn in flight, and it is clear whenever ``run_enable`` is set. A running engine therefore reads STATUS ``0x01`` in bits 3:0.

PARSED_BYTES lags the lanes' parse turns by 2 cycles, while CYCLES counts in the cycle itself. A SNAPSHOT write copies both in the same cycle, so a window between two snapshots is off by at most the bytes of 2 cycles at its ends.

Table writes and reads are allowed only while ``run_enable`` is 0 and ``lanes_idle`` is set. Otherwise they are answered REFUSED, and a refused write frame adds one to REFUSED (a refused read does not). During the clear walk every access is answered BUSY. Writes go to every lane. Reads return the lane chosen by CONTROL bits 5:4, and a value of 3 names no lane, so table reads are then BAD_ADDRESS. Any allowed table write sets ``tables_dirty``, and the next CONTROL write that sets ``run_enable`` on the stopped engine then flushes every flow and runs the clear walk before ``ingress_tready`` rises.

Table image
===========

The table image is one state table of 256 words and one transition table of 256 rows of 128 bits, laid out as the handloom specification gives in section Tables. The reference model writes the image as two text files that the testbench also reads, ``state_table.hex`` (256 lines of 8 hex digits) and ``transition_table.hex`` (256 lines of 32 hex digits, bits 127:0). Line r is row r. Each file starts with one ``//`` comment line that names its generator.

The image is loaded while the engine is stopped, with 320 write frames of four words. The state table goes as 64 frames at ``0x1000 + 4k``. Each transition row goes as one frame at ``0x2000 + 4r``, with bits 31:0 first. A transition row is written into the SRAM when its word 3 is written, using the staging words as last written, so a row must be sent whole. The image survives a core reset.

Where requests meet
===================

.. list-table:: Outcomes of concurrent requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - Clear walk, write-back and prefetch on one context bank port
     - Clear walk first, then write-back (round-robin over the lanes), then prefetch
   * - A beat for a flow whose context is being swapped out of its slot
     - The beat waits at the input until the flow's write-back is queued, then the flow is bound again
   * - A prefetch for a flow whose write-back is still queued
     - The context comes from the queued write-back, which is then cancelled, and the bank is not read
   * - A prefetch for a flow whose write-back arrives in the same cycle
     - The prefetch waits one cycle and then forwards from the new entry
   * - A swap request for a slot and placement of a new beat of the flow it would swap out, in one cycle
     - The swap wins, and the beat waits as in the second row, also when the swap then loses arbitration
   * - A table write or read while running or before ``lanes_idle``
     - REFUSED, and a refused write frame counts in REFUSED
   * - A frame with an illegal word and a refused table word
     - BAD_ADDRESS, nothing performed
   * - Tokens of one flow from two lanes
     - They leave in production order. One flow never has tokens from two lanes in the same cycle
   * - Tokens of different flows
     - Order free
   * - A ring access to a core register during core reset or the clear walk
     - BUSY, nothing performed
   * - A core reset while a ring access is under way
     - BUSY if the ring node has not yet seen the acknowledge. The access may have been performed in full or, for a frame of several words, in part. Every register write can be repeated safely
   * - A ring reset while a ring access is under way
     - The response is lost. The core stops at once, so the access may have been performed in full, in part or not at all
   * - A new ``ring_in_start`` inside a frame
     - The cut frame is dropped, and the new frame is handled
   * - Ring words while the node is busy with its own request or response
     - Dropped, frames for other engines included
   * - ``ingress_tuser`` on a beat of a flow that is already resident
     - The beat goes to the flow's slot, and its first byte starts from the initial context
   * - SNAPSHOT write while the lanes parse
     - PARSED_BYTES and CYCLES are copied in the same cycle, with PARSED_BYTES 2 cycles behind the lanes

Resets at the ports
===================

Each reset pin is sampled by two flops of its domain's clock, so every output changes only at an edge of its own clock, also when a pin falls in the middle of a cycle. Counting the edges that see the pin low, the port registers take 0 at edge 3 and the logic behind them takes its reset at edge 4, so the domain is in reset from edge 4.

.. list-table:: Outputs in reset
   :header-rows: 1

   * - Reset
     - Outputs at 0 from
     - Domain in reset from
   * - ``rst_n``
     - ``ingress_tready`` and ``egress_tvalid``: the third ``clk`` edge that sees ``rst_n`` low
     - The fourth ``clk`` edge
   * - ``ring_rst_n``
     - Every ``ring_out_*`` output: the third ``ring_clk`` edge that sees ``ring_rst_n`` low
     - The fourth ``ring_clk`` edge

A transfer can therefore still complete at edges 1 to 3, before the logic behind the port is cleared, and none completes from edge 4 on. While the core is in reset and during the clear walk after it, no port of the core accepts a transfer: ``ingress_tready`` and ``egress_tvalid`` are low and ring accesses to core registers get BUSY, while the ring node goes on passing frames for other engines. Tokens still in the event unit are lost. While the ring domain is in reset the ring outputs are 0, and the core goes on parsing. Both domains leave reset at the third edge after the pin rises, the port registers with the logic. A beat or a ring word offered in the first cycles after a reset ends is handled by the ordinary rules: the beat waits for ``ingress_tready``, and the ring word is ignored unless it starts a frame and reaches the node from the fourth ``ring_clk`` edge after release. The minimum length of each reset is given in the handloom specification, section Minimum reset lengths.
