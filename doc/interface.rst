Interface specification
=======================

The ``dpi`` block inspects the TCP payload of S7comm and OPC UA binary sessions.
It takes segments from the flow classifier, gives the packet buffer exactly one verdict per segment, in arrival order, and reports every denied item on an event stream.
Software loads rules and sessions and reads counters through a register port.
This page states what you see at the ports and registers, fully enough to verify the block from it.

Ports
-----

Every output leaves a flop.
Every input enters a flop, except the two ready inputs, which reach the enable of their output register through one multiplexer level.
``vd_data``, ``ev_data`` and ``cfg_rdata`` are 0 in every cycle in which ``vd_valid``, ``ev_valid`` and ``cfg_ack`` respectively are low.
``scan_out`` is undefined in operation.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 125 MHz.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register-port clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register-port reset, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan modes. Hold at 0 in operation.
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable. Hold at 0 in operation.
   * - ``scan_in``
     - in
     - 9
     - test
     - Scan chain inputs: chains 0 to 7 on ``clk_core``, chain 8 on ``clk_cfg``.
   * - ``scan_out``
     - out
     - 9
     - test
     - Scan chain outputs.
   * - ``in_tvalid``
     - in
     - 1
     - core
     - Intake beat valid.
   * - ``in_tready``
     - out
     - 1
     - core
     - Intake ready.
   * - ``in_tdata``
     - in
     - 32
     - core
     - Payload bytes. Lane 0 (``in_tdata[7:0]``) is the first byte in stream order.
   * - ``in_tkeep``
     - in
     - 4
     - core
     - Byte enables.
   * - ``in_tlast``
     - in
     - 1
     - core
     - Last beat of a segment.
   * - ``in_tuser``
     - in
     - 40
     - core
     - Segment tag, sampled on the first beat: sequence number [39:8], direction [7], session [6:0].
   * - ``vd_valid``
     - out
     - 1
     - core
     - Verdict valid.
   * - ``vd_ready``
     - in
     - 1
     - core
     - Packet buffer ready.
   * - ``vd_data``
     - out
     - 32
     - core
     - Verdict record.
   * - ``ev_valid``
     - out
     - 1
     - core
     - Event valid.
   * - ``ev_ready``
     - in
     - 1
     - core
     - Event sink ready.
   * - ``ev_data``
     - out
     - 64
     - core
     - Event record.
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Register access request.
   * - ``cfg_we``
     - in
     - 1
     - cfg
     - 1 for a write.
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - Byte address. Bits [1:0] are ignored.
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - Access complete, for one cycle.
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``cfg_ack`` is high, 0 otherwise.

Direction 0 is client to server (requests) and direction 1 is server to client (responses).
A session-direction is the pair of a session number and a direction, 256 in all.

Intake
------

The intake is AXI4-Stream.
A beat is transferred in a cycle in which ``in_tvalid`` and ``in_tready`` are both high.
A segment is the sequence of beats up to and including the one with ``in_tlast`` high, and carries the TCP payload of one packet.
``in_tkeep`` must be ``4'b1111`` on every beat but the last, and ``4'b0001``, ``4'b0011``, ``4'b0111`` or ``4'b1111`` on the last.
The block takes the number of set bits of ``in_tkeep`` as the byte count of a beat, and that many bytes from lane 0 upwards.
A segment's length is the sum of its byte counts.

``in_tready`` is low during a core reset and the initialization sweep that follows it, while ``CONTROL.pause`` holds the intake at a segment boundary, and while the intake's queue is full.
The queue fills when verdicts back up, because the block starts a new segment only when the verdict queue has room for every segment in flight.

Each segment is classified on its first beat, in this order of precedence:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Condition and effect
   * - closed
     - ``SESSION.open`` of its session is 0. Dropped with reason ``CLOSED``.
   * - blocked
     - The session-direction's blocked bit is set. Dropped with reason ``BLOCKED``.
   * - sequence
     - The sequence number differs from the session-direction's expected sequence number. Dropped with reason ``SEQUENCE``. This covers out-of-order, overlapping and retransmitted segments.
   * - inspect
     - Otherwise. The expected sequence number advances by the segment's length (modulo 2^32), and the payload is inspected.

A dropped segment changes no state of its session-direction.
Session configuration (open, protocol, default action) is sampled on the first beat and holds for the whole segment.

Verdicts
--------

Exactly one verdict leaves for every segment, in the order in which the segments' first beats were accepted.
The verdict of a dropped segment can leave before its last beat is accepted.
``vd_data`` and ``vd_valid`` hold until the cycle in which ``vd_ready`` is high.

.. list-table:: Verdict record (``vd_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31]
     - allow
     - 1 to forward the segment, 0 to drop it.
   * - [30:27]
     - reason
     - 0 for an allowed segment, else the reason code below.
   * - [26:20]
     - session
     - Session number.
   * - [19]
     - direction
     - Direction.
   * - [18:16]
     - zero
     - Always 0.
   * - [15:0]
     - index
     - Segment number: 0 for the first segment accepted after a core reset, then counting every accepted segment, modulo 2^16.

.. list-table:: Reason codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 1
     - ``NO_RULE``
     - No rule matches the item's object and page.
   * - 2
     - ``ACCESS``
     - A rule matches, but does not grant the item's kind of access.
   * - 3
     - ``RANGE``
     - A rule matches and grants the access, but the item's bytes lie outside the rule's range.
   * - 4
     - ``PAGES``
     - The item touches more than two 1 KiB pages.
   * - 5
     - ``STORE_FULL``
     - The request found its tracker set and the collision store full.
   * - 6
     - ``UNSOLICITED``
     - A response matches no outstanding request.
   * - 7
     - ``MALFORMED``
     - The stream breaks a framing or encoding rule below, or holds a unit the decoder cannot resume.
   * - 8
     - ``DEFAULT``
     - The session's default action is deny, and the traffic is encrypted or of a kind the decoder does not walk.
   * - 9
     - ``SEQUENCE``
     - Out-of-order or overlapping segment.
   * - 10
     - ``BLOCKED``
     - The session-direction is blocked.
   * - 11
     - ``CLOSED``
     - The session is not open.

A segment of class inspect is denied when any of its records is denied (reasons 1 to 8), and the reason is that of the first denial in stream order.
Its session-direction is then blocked: the block sets the session-direction's blocked bit when the verdict is made, so every later segment of it is dropped, and an inspected one takes reason ``BLOCKED`` even if it was already in flight.
This way a PDU is never completed at the receiver after a denial, although earlier segments of it have left.
Software clears the bit by writing ``SESSION`` and normally also rewrites ``SEQ``.
A malformed stream cannot be resumed, so until ``SEQ`` is rewritten every later inspected segment of its session-direction is denied with reason ``MALFORMED``, whatever the default action.
An inspected segment whose verdict is made while its session-direction is already blocked has reason ``BLOCKED``, and its records report no events.
A dropped segment keeps the reason of its class.
Drops for reasons 9 to 11 do not block.

Events
------

Every denial with reason 1 to 8 of a segment that is not already blocked produces one event record, in stream order.
Item denials are placed at the item's last byte, request and response denials at the last byte of the message, and ``MALFORMED`` and ``DEFAULT`` at the byte where the fault or the kind becomes known.
A fault in a field becomes known at the field's last byte, an S7comm PDU longer than H + P + D at its first byte past that length, and a shorter one at the last byte of its EOT packet.
A field that is malformed makes no item.
Events never stall the intake.
When the event queue (16 entries, the one on ``ev_data`` included) is full, the event is dropped and counted in ``EVENTS_LOST``.

.. list-table:: Event record (``ev_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - reason
     - Reason code, 1 to 8.
   * - [59:53]
     - session
     - Session number.
   * - [52]
     - direction
     - Direction.
   * - [51:50]
     - kind
     - 0 read, 1 write, 2 call, 3 other (not an item).
   * - [49:21]
     - key
     - Item object key for reasons 1 to 4, bits [28:0] of the reference for reasons 5 and 6, and 0 for reasons 7 and 8.
   * - [20:0]
     - offset
     - Item byte offset for reasons 1 to 4, else 0.

Reasons 5 to 8 have kind 3.

Framing
-------

The payload of each session-direction is one continuous byte stream, cut into segments at arbitrary points.
A cut never changes the outcome: every field, header and string resumes in the next segment of the same session-direction at any byte.
``SESSION.protocol`` selects S7comm (0) or OPC UA binary (1).
Multi-byte S7comm fields are big-endian, and OPC UA fields are little-endian.

S7comm over TPKT and COTP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream is a sequence of TPKT packets.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bytes
     - Field
     - Rule
   * - 0
     - TPKT version
     - Must be 3.
   * - 1
     - reserved
     - Ignored.
   * - 2, 3
     - length L
     - Whole packet in bytes. L below 7 is malformed.
   * - 4
     - COTP length indicator LI
     - For a data TPDU, must be 2.
   * - 5
     - COTP PDU type
     - ``0xF0`` (upper four bits ``0xF``) is a data TPDU. Any other type is connection management, and the rest of the packet is skipped.
   * - 6
     - TPDU number and EOT
     - Bit 7 set marks the last data TPDU of an S7comm PDU.
   * - 7 to L-1
     - payload
     - Part of the S7comm PDU.

The S7comm PDU is the payload of consecutive data TPDUs up to and including the one with EOT set.
Connection-management packets between them are skipped.

S7comm PDU
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bytes
     - Field
     - Rule
   * - 0
     - protocol id
     - ``0x32`` is S7comm. ``0x72`` is S7comm-plus, which is encrypted: the session-direction becomes opaque (below). Any other value is malformed.
   * - 1
     - ROSCTR
     - 1 Job or 7 Userdata in direction 0, 2 Ack, 3 Ack_Data or 7 Userdata in direction 1. Anything else is malformed.
   * - 2, 3
     - reserved
     - Ignored.
   * - 4, 5
     - PDU reference
     - The request reference.
   * - 6, 7
     - parameter length P
     -
   * - 8, 9
     - data length D
     -
   * - 10, 11
     - error class and code
     - Present for ROSCTR 2 and 3 only.

The header length H is 12 for ROSCTR 2 and 3, else 10.
The PDU must be exactly H + P + D bytes long, or it is malformed.

A Job's parameter block starts with the function code.
A Job with P = 0 takes the session's default action.

* ``0x04`` (read variable) and ``0x05`` (write variable): byte 1 is the item count N, followed by N items of 12 bytes. N must be at least 1 and P must equal 2 + 12N. The data block of a write is not inspected.
* ``0xF0`` (setup communication) is allowed with no items.
* Any other function takes the session's default action.

.. list-table:: S7comm item
   :header-rows: 1
   :widths: 15 25 60

   * - Bytes
     - Field
     - Rule
   * - 0
     - specification type
     - Must be ``0x12``.
   * - 1
     - length
     - Must be ``0x0A``.
   * - 2
     - syntax id
     - Must be ``0x10`` (S7ANY).
   * - 3
     - transport size T
     - ``0x01`` bit, ``0x02`` byte, ``0x03`` char, ``0x04`` word, ``0x05`` int, ``0x06`` double word, ``0x07`` double int, ``0x08`` real. Any other value is malformed.
   * - 4, 5
     - count C
     - Must not be 0. For T = ``0x01`` it must be 1.
   * - 6, 7
     - DB number
     -
   * - 8
     - area
     -
   * - 9 to 11
     - address
     - Bit address.

The item's object key is ``{5'b0, area, DB number}``, its offset is the address shifted right by 3, and its length in bytes is 1 for bits, C for bytes and chars, 2C for words and ints, and 4C for the rest.
Its kind is read for function ``0x04`` and write for ``0x05``.

Every Job that is not denied is a request, with the PDU reference as its reference.
Userdata takes the session's default action in either direction, and is neither tracked nor matched.
Ack and Ack_Data PDUs are responses, with the PDU reference.
A request or response is made at the end of its PDU.

OPC UA binary
~~~~~~~~~~~~~

The stream is a sequence of chunks, each with an 8-byte header.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bytes
     - Field
     - Rule
   * - 0 to 2
     - message type
     - ``HEL``, ``ACK``, ``ERR``, ``RHE``, ``OPN``, ``MSG`` or ``CLO`` in ASCII. Any other value is malformed.
   * - 3
     - chunk type
     - ``F`` final, ``C`` intermediate, ``A`` abort. Any other value is malformed. ``HEL``, ``ACK``, ``ERR``, ``RHE`` and ``OPN`` must be ``F``.
   * - 4 to 7
     - message size S
     - Whole chunk in bytes. S below 8, or above 2^24 - 1, is malformed. For ``MSG`` and ``CLO`` S below 24 is malformed.

``HEL``, ``ACK``, ``ERR`` and ``RHE`` chunks are skipped and allowed, in either direction.

``MSG`` and ``CLO`` chunks carry, after the header, the secure channel id (4 bytes), the token id (4), the sequence number (4) and the request id (4), then the body.
The message body is the concatenation of the bodies of its chunks up to the ``F`` chunk, so a field may straddle chunks.
The chunks up to the ``F`` chunk form one message whatever their request ids, and the message takes the request id of its ``F`` chunk.
``HEL``, ``ACK``, ``ERR``, ``RHE`` and ``CLO`` chunks between the chunks of a message are skipped, and the message goes on.
An ``A`` chunk abandons the message: its body is skipped, and the message makes no request or response.
A ``CLO`` body is skipped, and ``CLO`` is allowed and not tracked.

An ``OPN`` chunk carries the secure channel id (4), the security policy URI (String), the sender certificate (ByteString), the receiver certificate thumbprint (ByteString), the sequence number (4) and the request id (4), then the body, which is skipped.
If the policy URI is exactly the 47 bytes ``http://opcfoundation.org/UA/SecurityPolicy#None``, the ``OPN`` is a request in direction 0 and a response in direction 1, with its request id.
Any other policy encrypts the channel: the session-direction becomes opaque at the last byte of the policy URI.
An ``OPN`` chunk that ends with or before the last byte of its policy URI is malformed, whatever the policy, and with the None policy so is one that ends before its request id is complete.

A ``MSG`` in direction 1 is a response with its request id, and its body is skipped.
A ``MSG`` in direction 0 is a request, and its body begins with the service's type id, a NodeId that must be in a numeric encoding with namespace 0, or it is malformed.

.. list-table:: Services in direction 0
   :header-rows: 1
   :widths: 30 70

   * - Type id
     - Handling
   * - 673 (WriteRequest)
     - Walked: one write item for each WriteValue.
   * - 712 (CallRequest)
     - Walked: one call item for each CallMethodRequest.
   * - 428, 461, 467, 473, 527, 631
     - GetEndpoints, CreateSession, ActivateSession, CloseSession, Browse, Read: allowed with no items.
   * - any other
     - The session's default action.

A request or response is made at the end of its message's ``F`` chunk, where the walk must be complete, or the message is malformed.
Bytes of the body after the last item are ignored.

Both walked services start with the request header:

1. authenticationToken: NodeId
2. timestamp: 8 bytes
3. requestHandle: 4 bytes
4. returnDiagnostics: 4 bytes
5. auditEntryId: String
6. timeoutHint: 4 bytes
7. additionalHeader: ExtensionObject

WriteRequest continues with nodesToWrite, an Int32 count N followed by N WriteValues.
Each WriteValue is a NodeId, an attributeId (UInt32), an indexRange (String) and a value (DataValue).
The item is made when its attributeId is complete: kind write, object key from the NodeId, offset the attributeId, and length 1.
An attributeId of 2^21 or more is malformed.

CallRequest continues with methodsToCall, an Int32 count N followed by N CallMethodRequests.
Each is an objectId (NodeId), a methodId (NodeId) and inputArguments, an Int32 count followed by that many Variants.
The item is made when the methodId is complete: kind call, object key from both NodeIds, offset 0, and length 1.

A count or length below 1 (including -1, null) means no elements or bytes.
Every count and length from 1 to 2^24 - 1 is supported, also where the elements it counts take 2^24 bytes or more (2^23 Int16 values, for example).
Counts and lengths of 2^24 or more are not supported, and the message is then denied as malformed at its end.

NodeId
^^^^^^

The first byte gives the encoding in its low six bits.
Its flag bits 6 and 7 must be 0, except in an ExpandedNodeId.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Code
     - Encoding
     - Bytes after the first
     - Canonical form
   * - 0
     - two-byte
     - identifier (1)
     - numeric, namespace 0
   * - 1
     - four-byte
     - namespace (1), identifier (2)
     - numeric
   * - 2
     - numeric
     - namespace (2), identifier (4)
     - numeric
   * - 3
     - string
     - namespace (2), length (4), bytes
     - string
   * - 4
     - GUID
     - namespace (2), 16 bytes
     - GUID
   * - 5
     - ByteString
     - namespace (2), length (4), bytes
     - opaque

Any other code is malformed.
An ExpandedNodeId adds a namespace URI (String) after the identifier when bit 7 is set, and a server index (UInt32) when bit 6 is set.

The canonical bytes of a NodeId are a type byte (0 numeric, 1 string, 2 GUID, 3 opaque), the namespace as two bytes, least significant first, and the identifier: four bytes, least significant first, for numeric forms, the bytes without the length for a string or ByteString, and the 16 bytes as encoded for a GUID.
The object key of an OPC UA item is ``{1'b1, c[27:0]}``, where c is the CRC below over the canonical bytes of its NodeId, or of the objectId followed by the methodId for a call.
The CRC starts at ``0xFFFFFFFF`` and shifts each byte in most significant bit first: for each bit b, the feedback is ``c[31] ^ b``, c shifts left by one, and c is XORed with ``0x04C11DB7`` when the feedback is 1.
There is no final XOR.

DataValue and Variant
^^^^^^^^^^^^^^^^^^^^^

A DataValue is a mask byte M followed by: a Variant if bit 0 is set, a StatusCode (4) for bit 1, a source timestamp (8) for bit 2, source picoseconds (2) for bit 4, a server timestamp (8) for bit 3 and server picoseconds (2) for bit 5, in that order.
Bits 6 and 7 set are malformed.

A Variant is an encoding byte V followed by its value.
Bits [5:0] of V give the type, bit 7 marks an array and bit 6 array dimensions.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Type
     - Value
   * - 0 null
     - Nothing. With bit 7 or 6 set, malformed.
   * - 1 Boolean, 2 SByte, 3 Byte
     - 1 byte
   * - 4 Int16, 5 UInt16
     - 2 bytes
   * - 6 Int32, 7 UInt32, 10 Float, 19 StatusCode
     - 4 bytes
   * - 8 Int64, 9 UInt64, 11 Double, 13 DateTime
     - 8 bytes
   * - 14 Guid
     - 16 bytes
   * - 12 String, 15 ByteString, 16 XmlElement
     - Int32 length, then that many bytes
   * - 17 NodeId
     - NodeId
   * - 18 ExpandedNodeId
     - ExpandedNodeId
   * - 20 QualifiedName
     - UInt16, then a String
   * - 21 LocalizedText
     - Mask byte, then a String (locale) if bit 0 is set and a String (text) if bit 1 is set. Other bits set are malformed.
   * - 22 ExtensionObject
     - NodeId, encoding byte E, then nothing for E = 0, and an Int32 length and that many bytes for E = 1 or 2. Other values of E are malformed.
   * - 23 and above
     - Malformed. DataValue, Variant and DiagnosticInfo nest without limit, so they are not resumed.

An array is an Int32 length n followed by n values.
Dimensions follow the array as an Int32 count k and k Int32 values, which are skipped.
Bit 6 without bit 7 is malformed.

Opaque session-directions
~~~~~~~~~~~~~~~~~~~~~~~~~

An opaque session-direction is encrypted, and its bytes are no longer parsed until software rewrites its ``SEQ``.
With the default action allow, its segments are allowed.
With the default action deny, the segment in which it becomes opaque, and every later one, is denied with reason ``DEFAULT``.
The same default action applies to a PDU of a kind that the decoder does not walk, from the point where its kind is known; that PDU is then neither tracked nor matched if denied.

Saved parser state
~~~~~~~~~~~~~~~~~~

Each session-direction's parser state is 288 bits: the context word in ``u_ctx_parse`` (bits [287:256]) and eight carry words, word i in ``u_carry`` i mod 4 at address {session, direction, i / 4} (bits [32i+31:32i]).
It holds everything needed to resume at any byte, so no byte is replayed.
Bit 287 marks a saved state: initialization and a ``SEQ`` write clear the context word, and a state without the mark is read as all zeros, the start of a message.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Unit
     - Content
   * - [4:0]
     - framer
     - Phase (S7comm 0 to 8, OPC UA 0 to 17, 31 failed).
   * - [28:5]
     - framer
     - Bytes left in the open header field, minus 1.
   * - [52:29]
     - framer
     - Bytes left in the TPKT packet or chunk.
   * - [84:53]
     - framer
     - The last three header bytes, or the request id in an ``MSG`` or ``OPN`` body.
   * - [86:85], [88:87], [89]
     - framer
     - Message type, chunk type, policy URI mismatch.
   * - [97:90]
     - aligner
     - Walk phase (0 message start, 136 malformed, 137 opaque).
   * - [121:98]
     - aligner
     - Bits [23:0] of the bytes left in the open field, minus 1, or ``0xFFFFFF`` for a field whose count is 2^24 or more. The skip of a fixed-size array or of its dimensions keeps bits [27:24] in [197:194] and marks a count of 2^24 or more with all 28 bits set.
   * - [145:122]
     - aligner
     - The last three payload bytes, which are the held-over bytes of a cut field.
   * - [169:146]
     - aligner
     - OPC UA items left, or 0 for a count of 2^24 or more. S7comm: items left [153:146], PDU reference [169:154].
   * - [193:170]
     - aligner
     - Call arguments left, or 0 for a count of 2^24 or more, or the DataValue's remaining fields. S7comm: data length [185:170], item length [7:0] in [193:186].
   * - [217:194]
     - aligner
     - Array elements left, or 0 for a count of 2^24 or more. In the skip of a fixed-size array or of its dimensions, [197:194] holds bits [27:24] of the open field's count. S7comm: parameter length, or the item key.
   * - [228:218]
     - aligner
     - Service. Variant type, array and dimension flags, ExpandedNodeId and LocalizedText flags. S7comm: item kind and item length [17:8].
   * - [260:229]
     - decoder
     - Running key CRC.
   * - [286:261]
     - (none)
     - Zero.
   * - [287]
     - intake
     - Saved-state mark.

Rule check
----------

The rule table has two ways of 512 entries.
Each rule is 64 bits.

.. list-table:: Rule entry
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63]
     - valid
     -
   * - [62:60]
     - access
     - Bit 60 read, 61 write, 62 call.
   * - [59:31]
     - key
     - Object key, 29 bits.
   * - [30:20]
     - page
     - 1 KiB page of the offset.
   * - [19:10]
     - first
     - First allowed byte within the page.
   * - [9:0]
     - last
     - Last allowed byte within the page.

The set of a rule in way w is ``H(w, key, page)``.
It is computed with a 32-bit register c that starts at ``SEED0`` for way 0 and ``SEED1`` for way 1, and takes the 40 bits ``{key, page}`` from bit 39 down to bit 0: for each bit x, the feedback is ``c[31] ^ x``, c shifts left by one, and c is XORed with ``0x04C11DB7`` (way 0) or ``0x1EDC6F41`` (way 1) when the feedback is 1.
The set is ``c[8:0]``.

An item with offset O and length N covers bytes O to O + N - 1.
Its first page is p0 = O >> 10 and its last page is p1 = (O + N - 1) >> 10.
An item with p1 > p0 + 1 is denied with reason ``PAGES``.
Otherwise each page p from p0 to p1 is looked up in both ways at set ``H(w, key, p)``.
Within page p the item covers lo to hi, where lo is O mod 1024 on page p0 and 0 otherwise, and hi is (O + N - 1) mod 1024 on page p1 and 1023 otherwise.
An entry matches when it is valid and its key and page equal the item's.
A matching entry allows the page when its access bit for the item's kind is set, first <= lo and hi <= last.
A page passes when either way allows it.
Otherwise the reason is ``NO_RULE`` when no entry matches, and else that of way 0's entry if it matches, or way 1's: ``ACCESS`` when the access bit is clear, else ``RANGE``.
The item is denied with the reason of its first failing page.

Software places each rule in either of its two sets, and can move rules between them.
The insert command does this for one rule, and reports when both sets are taken.

Request tracking
----------------

Every request that is allowed is inserted into the tracker, and every response must find an outstanding request of its session with the same reference.
OPC UA references are the 32-bit request id and S7comm references the 16-bit PDU reference, zero-extended.

The tracker has 512 sets, one for each session and value of reference bits [1:0], with two entries each, and a collision store of ``COLLISION_DEPTH`` entries (8).
A request goes into the first free entry of its set, else into the lowest free store entry.
If both are full, the request is denied with reason ``STORE_FULL``.
A response removes the first matching entry, looking at the set's entry 0, entry 1, then the store from its lowest entry.
A response with no match is denied with reason ``UNSOLICITED``.
A request or response changes nothing and reports nothing when its session-direction is blocked, or when a denial came before it in its segment, such as a denied item of the same request.
A denial after it in the segment does not undo it.
A request that takes the default action deny is neither inserted nor reported as a request.
Each tracker operation acts on the set as left by every operation before it, whether insert, response or aging step.

Aging removes requests that never see a response.
Every ``AGE_PERIOD`` cycles (0 turns aging off) a sweep starts that visits every set, and every store entry at once, in cycles that no lookup needs.
It visits one set every four cycles, so a sweep takes about 2,048 cycles, and longer under traffic.
The sweep removes each entry that is already marked aged, and marks the others aged.
A sweep that is still running when the period ends delays the next one until it completes, so with ``AGE_PERIOD`` below a sweep's length the sweeps follow each other.
Each set is therefore visited once per interval, which is ``AGE_PERIOD`` cycles or one sweep, whichever is longer, and a request lives between one and two intervals.
The first sweep starts one period after ``AGE_PERIOD`` is written from 0, so a request made in that first period lives up to one period, one sweep and one interval.
A lookup that delays the visit of a set shifts a lifetime by as much.
Closing a session does not remove its entries, which age out.

Registers
---------

Accesses are 32-bit.
``cfg_req`` rises with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, which hold until the cycle in which ``cfg_ack`` is high.
``cfg_ack`` is high for exactly one ``clk_cfg`` cycle per access, and the master may present its next access from the following cycle, or drop ``cfg_req``.
The block acknowledges an access only after its effect is complete, so a read that follows a write sees it.
No register has a read side effect.
Unmapped addresses read 0 and ignore writes.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x44504901``.
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - [0] pause: hold the intake at the next segment boundary.
   * - ``0x0008``
     - ``STATUS``
     - R
     - [0] initialization done. [1] drained: pause is set, the intake is at a segment boundary, and every accepted segment's verdict is made (it may still wait for ``vd_ready``). [2] no fit: the last insert found both sets taken.
   * - ``0x000C``
     - ``AGE_PERIOD``
     - RW
     - Cycles between sweep starts. Reset 0 (off).
   * - ``0x0010``
     - ``SEED0``
     - RW
     - Way-0 hash seed. Reset ``0x2545F491``.
   * - ``0x0014``
     - ``SEED1``
     - RW
     - Way-1 hash seed. Reset ``0x9E3779B9``.
   * - ``0x0018``
     - ``STORE_COUNT``
     - R
     - [5:0] collision-store entries in use.
   * - ``0x0020``
     - ``RULE_LO``
     - RW
     - Rule staging, bits [31:0].
   * - ``0x0024``
     - ``RULE_HI``
     - RW
     - Rule staging, bits [63:32].
   * - ``0x0028``
     - ``RULE_INDEX``
     - RW
     - [9] way, [8:0] set.
   * - ``0x002C``
     - ``RULE_CMD``
     - W
     - 1 write the staged rule at ``RULE_INDEX``. 2 read the rule at ``RULE_INDEX`` into ``RULE_RD``. 3 insert the staged rule: into way 0's set if its entry is not valid, else into way 1's set if its entry is not valid, else nowhere with ``STATUS.no_fit`` set. An insert that places the rule clears ``no_fit`` and writes the place to ``RULE_INDEX``. Other codes do nothing. Reads 0.
   * - ``0x0030``
     - ``RULE_RD_LO``
     - R
     - Rule read back, bits [31:0].
   * - ``0x0034``
     - ``RULE_RD_HI``
     - R
     - Rule read back, bits [63:32].
   * - ``0x0100`` + 4n
     - ``COUNTER`` n
     - R
     - 32-bit counters below, wrapping. Reset 0.
   * - ``0x1000`` + 4s
     - ``SESSION`` s
     - RW
     - [0] open. [1] protocol, 0 S7comm, 1 OPC UA. [2] default action, 1 allow. [3] blocked, direction 0, and [4] blocked, direction 1: a denial sets the bit, and so does a write of 1, while a write of 0 leaves it as it is. [5] unblock, direction 0, and [6] unblock, direction 1: a write of 1 clears the blocked bit of that direction, also when the same write has 1 in [3] or [4], and they read 0. A write with any of bits [6:3] set waits for the segments in flight (Where requests meet). Reset 0.
   * - ``0x2000`` + 8s + 4d
     - ``SEQ`` s, d
     - RW
     - Expected sequence number. Reset 0. A write also resets the session-direction's parser to the start of a message and clears opaque. It waits while a segment of the session-direction is held in the intake (Where requests meet).

.. list-table:: Counters
   :header-rows: 1
   :widths: 8 22 70

   * - n
     - Name
     - Counts
   * - 0
     - ``SEGMENTS``
     - Verdicts.
   * - 1
     - ``ALLOWED``
     - Allowed verdicts.
   * - 2
     - ``DENIED``
     - Verdicts with reasons 1 to 8.
   * - 3
     - ``SEQUENCE``
     - Verdicts with reason 9.
   * - 4
     - ``BLOCKED``
     - Verdicts with reasons 10 and 11.
   * - 5
     - ``ITEMS``
     - Items of inspected segments.
   * - 6
     - ``ITEMS_DENIED``
     - Item denials that produced an event or were counted lost.
   * - 7
     - ``REQUESTS``
     - Requests inserted.
   * - 8
     - ``MATCHED``
     - Responses that removed an entry.
   * - 9
     - ``UNSOLICITED``
     - ``UNSOLICITED`` denials reported.
   * - 10
     - ``STORE_FULL``
     - ``STORE_FULL`` denials reported.
   * - 11
     - ``EVENTS_LOST``
     - Events dropped at a full queue.
   * - 12
     - ``MALFORMED``
     - ``MALFORMED`` denials reported.

Loading rules and sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~

To open a session, write ``SEQ`` for both directions with the initial sequence numbers, then write ``SESSION`` with open set.
To reopen a blocked session-direction, write its ``SEQ`` with the sequence number at which the connection resumes, then write ``SESSION`` with the unblock bit of that direction and the other fields as you want them.
You can keep the blocked bits as you read them in that write, because only the unblock bits clear them.
This needs no pause under traffic: the ``SESSION`` write waits until every segment accepted before it has its verdict, so the segments that were in flight behind the denial are still dropped.
An unblock without a ``SEQ`` write keeps the parser state, so a session-direction that is malformed or opaque stays so until its ``SEQ`` is written.
To reassign a session to another connection while it may still have traffic, set ``CONTROL.pause`` and wait for ``STATUS.drained`` before the writes, and clear pause after them.
To change the seeds, set ``CONTROL.pause``, wait for ``STATUS.drained``, write the seeds, clear and reload the table, then clear pause.
Software computes the sets with the hash above, or uses the insert command and moves a rule that does not fit to the other set of a rule that blocks it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Rule write against lookups of its set
     - A rule changes in one memory cycle, all 64 bits at once. Each lookup sees either the old or the new rule. The two pages of one item are looked up in different cycles and may see different versions.
   * - Seed write against lookups
     - Each lookup uses the seeds of its own cycle. Pause and drain before changing seeds.
   * - ``SESSION`` write against segments in flight
     - A segment whose first beat is accepted after ``cfg_ack`` uses the new value of every field. One accepted before ``cfg_req`` rose uses the old value, and one in between either. Write ``SEQ`` of both directions whenever you change the protocol, because a parser state saved under one protocol is not valid for the other. A write that sets or clears a blocked bit (any of bits [6:3] set) is held without acknowledge until every segment accepted before it has its verdict, so it never changes the verdict of a segment in flight. An inspected segment is therefore dropped with ``BLOCKED`` exactly when its session-direction was denied after its first beat was accepted, whatever software writes before its verdict. Verdict backpressure delays the acknowledge, as for ``SEQ``. A denial of the written session-direction made in or after the ``clk_core`` cycle in which ``cfg_req`` rose keeps its blocked bit set, and so does a denial in the cycle in which the write is made. A denial is made in the cycle in which its verdict is presented when no verdict waits, and earlier when verdicts wait. The register port passes the written session to the core 3 to 7 cycles after ``cfg_req`` rises, or up to 12 cycles after it for the first access after a register-port reset, even while the write waits behind an access that the reset dropped. The core matches the session against the denials of the 14 cycles before that and against every later denial until the write is made. A denial whose verdict left up to 11 cycles before ``cfg_req`` rose may therefore keep its bit too, and one that left earlier is cleared, whatever other session-directions were denied. For an access presented in the cycle after ``cfg_ack`` with ``cfg_req`` held high, ``cfg_req`` counts as rising in that cycle, and for one presented while ``rst_cfg_n`` is low, when ``rst_cfg_n`` rises.
   * - ``SEQ`` write against segments in flight
     - The write is held without acknowledge while a segment of that session-direction has been accepted but not yet issued to the parser, so each such segment is parsed from the state it was accepted with. The intake keeps accepting segments of that session-direction meanwhile, and the write waits for them too, so verdict backpressure or back-to-back traffic delays the acknowledge. Segments that have entered the parser keep the state they started from and their verdicts, but their parser state is discarded at the end, so the value software wrote stands. A segment whose first beat is accepted after ``cfg_ack`` is checked against the written sequence number and parsed from the start of a message. The window in which a segment may fall on either side is the same as for ``SESSION``.
   * - Counter read against its increment
     - The read returns the value before or after an increment of the same cycle.
   * - Tracker insert, response, aging step and session close on one set
     - Taken in stream order, with each aging step between two of them. A response after its request aged out is ``UNSOLICITED``. Closing a session changes no entry.
   * - Context and carry write-back against a later segment's read
     - A later segment of the same session-direction always starts from the state that the earlier one left, however close they follow, unless software wrote ``SEQ`` between them.
   * - Register access during a core reset or the initialization sweep
     - Held without acknowledge until the sweep ends, then performed.
   * - Register access during a register-port reset
     - Performed completely or not at all, never with another address or data. No acknowledge appears for it.

Resets
------

``rst_core_n`` alone clears the pipeline, the session table, the collision store, the counters and all registers, then runs an initialization sweep of 512 cycles that marks every entry of the session-context, request and rule memories invalid.
Until the sweep ends, ``in_tready``, ``vd_valid`` and ``ev_valid`` stay low and register accesses wait.
Segments in flight at the reset get no verdict.
The packet buffer and the flow classifier must be reset with this block, because a classifier that resumes in mid-segment would make the next beat a first beat, and every later verdict would then fall on the wrong segment.

``rst_cfg_n`` alone drops the access in progress without acknowledge and leaves the core untouched.
The crossing is a four-phase handshake, so each side returns to idle after its own reset.
After its reset the register-port side raises no request until it sees the acknowledge low, and the core drops a held access when the request falls, so a stale acknowledge never completes a new access.
The address, write data and read data that cross are held in flops that no reset clears and that load only when an access starts or its result is ready.

In the scan modes ``test_mode`` takes each reset straight from its pin.

Throughput and latency
----------------------

The decoder takes one word every cycle within a segment and idles at most two cycles between segments.
At line rate every frame brings at least 19 word times that the block never sees, so the classifier always leaves idle cycles between segments.
With at least two idle cycles between segments and both ready inputs high, ``in_tready`` never falls.
With ``in_tvalid`` held high throughout, the intake's queue fills, and ``in_tready`` then falls for at most two consecutive cycles at a time.
A verdict leaves at most 12 cycles after the cycle in which its segment's last beat was accepted, when nothing else is queued.
