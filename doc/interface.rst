Home agent interface
====================

The home agent connects one host link to the accelerator's memory fabric and to the four device cache clusters. The host reads and writes lines of 64 bytes. Each line is owned by one of eight slices, chosen by a hash of its address. A slice keeps a snoop filter of the lines that the clusters hold, recalls cluster copies where a host access needs it, and then reads or writes memory over its own fabric port. The clusters ask for lines over fill channels and are answered with grants. A configuration ring on its own clock reaches every slice.

Every port in this document is sampled on the rising edge of ``clk`` unless it is a ring port, which uses ``ring_clk``. A valid/ready transfer happens in a cycle where both are high. The sender holds valid and the beat unchanged until the beat is taken. A credit is a one-cycle pulse that returns one buffer place to the sender.

The RTL that this document describes is that of commit 9041370, with ``TRACKER_ENTRIES`` at 15. A later change of the RTL needs a reason from a report, a review or a failing test, and its commit message gives that reason.

Ports
-----

Widths are per instance of an interface. The fabric ports are packed vectors indexed by slice (bits ``[s*W +: W]`` belong to slice ``s``), and the cluster ports are indexed by cluster ``c`` in the same way.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``link_req_valid``, ``link_req_ready``
     - in, out
     - 1, 1
     - host request beat handshake
   * - ``link_req_hdr``
     - in
     - 96
     - request header, read on the first beat of a request
   * - ``link_req_data``
     - in
     - 256
     - write data, 32 bytes a beat
   * - ``link_rsp_valid``, ``link_rsp_ready``
     - out, in
     - 1, 1
     - response beat handshake
   * - ``link_rsp_hdr``
     - out
     - 32
     - response header, on every beat
   * - ``link_rsp_data``
     - out
     - 256
     - read data, 32 bytes a beat, zero on a write completion
   * - ``mf_req_valid``, ``mf_req_ready``
     - out, in
     - 1, 1
     - fabric request beat handshake, per slice
   * - ``mf_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``mf_req_id``
     - out
     - 5
     - request identifier, returned with the response
   * - ``mf_req_addr``
     - out
     - 34
     - line address
   * - ``mf_req_data``
     - out
     - 128
     - write data, 16 bytes a beat
   * - ``mf_req_last``
     - out
     - 1
     - last beat of the request
   * - ``mf_rsp_valid``
     - in
     - 1
     - fabric response beat, per slice (no ready)
   * - ``mf_rsp_id``
     - in
     - 5
     - identifier of the request answered
   * - ``mf_rsp_data``
     - in
     - 128
     - read data, 16 bytes a beat
   * - ``mf_rsp_last``
     - in
     - 1
     - last beat of the response
   * - ``mf_rsp_error``
     - in
     - 1
     - the fabric failed this beat's access
   * - ``cl_rcl_valid``
     - out
     - 1
     - recall channel message, per cluster
   * - ``cl_rcl_type``
     - out
     - 2
     - message type
   * - ``cl_rcl_addr``
     - out
     - 34
     - line address
   * - ``cl_rcl_slice``, ``cl_rcl_entry``
     - out
     - 3, 5
     - slice and tracker entry to name in the acknowledgment; on a grant, the slice and tracker entry that served the fill
   * - ``cl_rcl_credit``
     - in
     - 1
     - the cluster freed one place of its recall queue
   * - ``cl_ack_valid``
     - in
     - 1
     - acknowledgment of a recall, per cluster
   * - ``cl_ack_slice``, ``cl_ack_entry``
     - in
     - 3, 5
     - copied from the recall
   * - ``cl_ack_credit``
     - out
     - 1
     - one acknowledgment place freed in the home agent
   * - ``cl_fill_valid``
     - in
     - 1
     - fill request, per cluster
   * - ``cl_fill_excl``
     - in
     - 1
     - 1 asks for an exclusive copy, 0 for a shared one
   * - ``cl_fill_addr``
     - in
     - 34
     - line address
   * - ``cl_fill_credit``
     - out
     - 1
     - one fill place freed in the home agent
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring bytes into the block, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring bytes out of the block, on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - scan chains, bits 15:0 on ``clk``, bits 17:16 on ``ring_clk``

In functional use ``scan_en`` and ``test_mode`` are held low.

Addresses and slices
--------------------

A byte address is 40 bits. The line address ``la`` is address bits 39:6, 34 bits. Bits 5:0 of a request address are ignored, because every access is a whole line.

The slice that owns a line is ``la[2:0]`` exclusive-ORed with the fold of ``la[33:3]``. The fold is the exclusive OR of the 3-bit groups ``la[5:3]``, ``la[8:6]`` and so on up to ``la[32:30]``, and of ``la[33]`` in bit 0. Within a slice, the filter set is ``la[10:3]`` and the filter tag is ``la[33:11]``. Because the fold depends only on ``la[33:3]``, a slice rebuilds the whole line address from the tag, the set and its own number.

The fabric takes line addresses (``mf_req_addr`` is ``la``). The clusters also name lines by ``la``.

The block is the home of every line that reaches it, and it does not check an address against a range.

Two home agents
---------------

Where a system has more than one home agent, each line must have exactly one home, and both the host's requests and the clusters' fills for that line must be sent to it (*Home agent integration*, section "Two instances"). The parent may split the lines by any function of ``la``, because each agent hashes the lines it receives onto its own eight slices. A split by one tag bit keeps every slice and set of both agents in use, while a split that follows the slice hash would leave half of each agent's slices idle.

An agent carries out a host request or a fill of a line that another agent homes exactly as it would one of its own, since it cannot tell them apart. Its filter then records grants that the home's filter never sees, and neither agent recalls the copies that the other granted, so the line is no longer coherent and nothing reports it. This is a fault of the parent's routing, not an outcome of either agent. The reference model therefore fails any line that reaches two agents between two core resets, whether by a host request, a fill, a recall, a grant or a fabric access.

Slice and entry numbers repeat in every agent, so a cluster must return each acknowledgment on the channel of the agent whose recall it answers. Because a line has one home, requests on two links never meet on a line, and their order across the links is free. All agents, the fabric and the clusters are reset together, and each agent then accepts the first request offered in the cycle after its own ``link_req_ready`` rises.

Host link
---------

Request
~~~~~~~

A read is one beat. A write is two beats, each with ``link_req_valid``. Idle cycles may separate them. The header is taken from the first beat, and ``link_req_hdr`` is ignored on the second. A write's first beat carries bytes 0 to 31 of the line and its second beat bytes 32 to 63, with byte ``i`` of a beat in bits ``8i+7:8i``. ``link_req_data`` is ignored on a read.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``write``
     - 1 write, 0 read
   * - 7:1
     - reserved
     - ignored
   * - 23:8
     - ``tag``
     - host tag, returned in every response beat
   * - 63:24
     - ``addr``
     - byte address
   * - 95:64
     - reserved
     - ignored

The host must not have two requests with one tag outstanding. It does not cache lines of this memory, since the filter has no presence bit for it and there is no path to recall a host copy.

``link_req_ready`` comes from a register. It is low while the core is in reset, during the filter clear walk that follows, and whenever the ingress queue is full.

Response
~~~~~~~~

A read returns two beats with the line's bytes 0 to 31 and then 32 to 63. A write returns one beat, the write completion, with zero data. The beats of one response are sent in consecutive cycles in which ``link_rsp_ready`` is high, and no other response's beat is placed between them. Responses to different requests may return in any order.

The slices that hold a response are served round-robin, one whole response from each in turn. While ``link_rsp_ready`` is high, a response beat leaves in every cycle in which at least four slices hold responses, or at least two hold read responses and sent no write completion in the three cycles before. A slice holds a response from the tenth cycle after the last beat of its fabric access until the response has left. Otherwise the link may idle between responses, because one slice sends at most one response every four cycles.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - the request's tag
   * - 17:16
     - ``status``
     - 0 done, 1 the fabric reported an error on some beat of this access, 2 and 3 unused
   * - 19:18
     - ``snoop``
     - 0 no cluster held the line, 1 clusters held it shared, 2 an owner was recalled (also after a filter parity error), 3 unused
   * - 20
     - ``write``
     - 1 write completion, 0 read data
   * - 21
     - ``beat``
     - 0 first beat, 1 second beat of read data
   * - 31:22
     - reserved
     - zero

``snoop`` reports the filter state that the request acted on, after any earlier request to the same line had finished.

Memory fabric
-------------

Each slice has its own fabric port. A read request is one beat with ``mf_req_last`` high. A write request is four beats carrying bytes 0 to 15, 16 to 31, 32 to 47 and 48 to 63, with ``mf_req_last`` on the fourth. ``mf_req_write``, ``mf_req_id`` and ``mf_req_addr`` are the same on every beat of a request, and the beats of one request are not interleaved with another request's on that port.

The fabric answers a read with four beats in the same byte order and a write with one beat, each with ``mf_rsp_last`` on the final beat and the request's ``mf_req_id``. The beats of one response arrive in order, possibly with idle cycles between them, and never interleaved with another response's. Responses to different requests may arrive in any order. The home agent reserves space for every response before it issues the request, so the response channel has no ready. ``mf_rsp_error`` on any beat makes the response to the host carry status 1; read data from such an access is returned as the fabric gave it.

The identifier is the slice's tracker entry number, below ``TRACKER_ENTRIES``. The fabric must accept any identifier that is not outstanding on that port.

Cluster channels
----------------

Each cluster has three credit channels to the home agent.

.. list-table:: Recall channel message types (``cl_rcl_type``)
   :header-rows: 1

   * - Code
     - Name
     - Cluster action
   * - 0
     - ``RECALL_INV``
     - write back any dirty data on its own memory path, drop its copy, then acknowledge
   * - 1
     - ``RECALL_SHR``
     - write back any dirty data, keep at most a shared copy, then acknowledge
   * - 2
     - ``GRANT_S``
     - the fill is granted, the cluster now holds the line shared; no acknowledgment
   * - 3
     - ``GRANT_E``
     - the fill is granted, the cluster now holds the line exclusive; no acknowledgment

A cluster must acknowledge every recall, whether or not it still holds the line, with ``cl_ack_slice`` and ``cl_ack_entry`` copied from the recall. It may drop a shared or clean line at any time without telling the home agent, and it writes back dirty data on its own memory path before it drops an exclusive line. It holds a line only from the grant on.

Messages from one slice to one cluster are delivered in the order in which the slice sent them. A grant therefore reaches its cluster before any later recall of that line.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Credit holder
     - Credits after reset
     - Returned by
   * - recall
     - home agent, one counter per cluster
     - 4, so the cluster's recall queue must hold 4 messages
     - ``cl_rcl_credit``
   * - acknowledgment
     - cluster
     - 0; the home agent sends 4 credits on ``cl_ack_credit`` once the clear walk has finished
     - ``cl_ack_credit``
   * - fill
     - cluster
     - 0; the home agent sends 4 credits on ``cl_fill_credit`` once the clear walk has finished
     - ``cl_fill_credit``

No credit pulse is sent in either direction at reset. The home agent's recall counters start at 4 without any pulse from the clusters, and a cluster pulses ``cl_rcl_credit`` only when it takes a recall-channel message from its queue. A pulse that the home agent sees while its core is in reset is lost. A cluster sends an acknowledgment or a fill only while it holds a credit for that channel. Acknowledgments and fills have separate queues, and every slice accepts an acknowledgment in every cycle, so a fill that waits can never hold back the acknowledgment that would release it.

Host accesses
-------------

Each slice looks up its snoop filter for every request and acts on the result as follows. "Holders" are the clusters whose presence bit is set.

.. list-table::
   :header-rows: 1

   * - Request
     - Filter hit, exclusive
     - Filter hit, shared
     - Filter miss
   * - read
     - ``RECALL_SHR`` to the owner; after its acknowledgment the entry becomes shared with the same presence; fabric read; ``snoop`` 2
     - fabric read; ``snoop`` 1
     - fabric read; ``snoop`` 0
   * - write
     - ``RECALL_INV`` to the owner; after the acknowledgment the entry is freed; fabric write; ``snoop`` 2
     - ``RECALL_INV`` to every holder; after all acknowledgments the entry is freed; fabric write; ``snoop`` 1
     - fabric write; ``snoop`` 0

A recall is one message to each destination cluster. The fabric request is issued only after every acknowledgment has arrived.

Cluster fills
-------------

A fill from cluster ``c`` is handled by the slice that owns its line.

.. list-table::
   :header-rows: 1

   * - Fill
     - Filter hit, exclusive, owner ``c``
     - Filter hit, exclusive, other owner
     - Filter hit, shared
     - Filter miss
   * - shared
     - entry shared, presence ``c`` only; ``GRANT_S``
     - ``RECALL_SHR`` to the owner, then entry shared, presence owner and ``c``; ``GRANT_S``
     - presence gains ``c``; ``GRANT_S``
     - new entry, shared, presence ``c``; ``GRANT_S``
   * - exclusive
     - entry exclusive, presence ``c``; ``GRANT_E``
     - ``RECALL_INV`` to the owner, then entry exclusive, presence ``c``; ``GRANT_E``
     - ``RECALL_INV`` to every holder other than ``c``, then exclusive, presence ``c``; ``GRANT_E``
     - new entry, exclusive, presence ``c``; ``GRANT_E``

A fill that misses takes a way of its set. It takes the lowest-numbered invalid way whose parity is good. When there is none, it evicts a victim: the lowest-numbered valid way with its not-recently-used bit set, or the lowest-numbered valid way if no such bit is set. Ways with a parity error are never chosen while another way is eligible. Eviction sends ``RECALL_INV`` for the victim's line to every holder of the victim, and the new entry is written after all acknowledgments. A host request to the victim's line that arrives meanwhile waits for the eviction to finish.

Every fill writes its entry's not-recently-used bit to 0 and the bit of the other way in the same filter macro (ways 2m and 2m+1 share a macro) to 1, unless that way is bad, which is left as it is. Host requests do not change these bits.

The filter is written before the grant is sent, so a grant always describes the filter as it stands.

Requests that meet
------------------

One line
~~~~~~~~

Requests to one line, host requests and fills alike, take effect one at a time in the order in which they reach the slice. A request that finds an older request to its line still in the tracker waits for it. When the older request finishes, the waiting request looks up the filter again and acts on what it then finds. The outcome is exactly what it would be if the requests had arrived far apart. A read that follows a write to the same line returns the written data. A write completion is sent once the fabric has acknowledged the write.

Requests reach a slice in the order the host sent them. Fills from one cluster reach their slice in the order the cluster sent them. Between a host request and a fill, or between fills of different clusters, the order in which they reach the slice is free.

One set
~~~~~~~

Fills, evictions and recall updates that write one filter set are carried out one at a time, in the order in which they reached the slice. A host request to another line of the same set is not held back by them, except a host request to a line that is being evicted, which waits as described above.

Tracker and buffers
~~~~~~~~~~~~~~~~~~~

Each slice has ``TRACKER_ENTRIES`` tracker entries (the ``ID`` register gives the number) and 32 line slots. A new request waits in the slice's input queue while every entry is busy, or, for a host request, while fewer than three line slots are free. Up to two requests already past the input queue may still take a slot, so a slice holds at most 30 host responses while the link is not ready. Responses wait in the slice when the link is not ready. None of this changes any outcome, only when it is seen.

Without contention and without a recall, a host request reaches its slice's fabric port at most 9 cycles after the cycle in which the request's first beat is taken at ``link_req_*``, with a write's second beat in the next cycle. With one slice kept busy by reads that need no recall, the slice issues a line at least every ``99 / TRACKER_ENTRIES`` cycles on average, given the fabric's 96-cycle round trip from the acceptance of a read to its last response beat.

Filter parity
~~~~~~~~~~~~~

Each filter entry is 32 bits.

.. list-table:: Filter entry
   :header-rows: 1

   * - Bits
     - Field
   * - 22:0
     - tag, ``la[33:11]``
   * - 26:23
     - presence, one bit per cluster
   * - 28:27
     - state: 0 invalid, 1 shared, 2 exclusive, 3 unused (treated as a parity error)
   * - 29
     - not recently used
   * - 30
     - reserved, written as zero
   * - 31
     - parity: even parity over bits 30:0, so the exclusive OR of all 32 bits is 0

A freed entry's tag and presence are free.

When any way of the set that a request reads has a parity error, the request treats its line as held by all four clusters. A host read sends ``RECALL_SHR`` to all four, a host write ``RECALL_INV`` to all four, a shared fill ``RECALL_SHR`` and an exclusive fill ``RECALL_INV`` to the three other clusters, and ``snoop`` is 2.

A bad way never matches a request's tag, is never chosen as a victim and is never written by a request, because its stored tag may have been made by the flipped bit and may name another line than the one it records. It stays as it is, and is reported in ``PARITY_LOG``, until the ring rewrites it. After the recall only a good way is changed, as in the tables above: a host write frees a good way that holds its line, a host read makes an exclusive good way shared with the same presence, and a fill takes its good way, a free way or a good victim. A shared fill then writes presence 1111, and an exclusive fill writes its own cluster alone.

A fill that finds all eight ways bad recalls from the other three clusters as above and is granted without writing the filter. The line it grants stays safe, because every request to that set recalls from all four clusters for as long as a bad way is left in it.

Before the ring rewrites a bad way, every cluster must have given up the lines of that set (for example by flushing its cache), since the lines that the bad way recorded are then no longer known to any request.

Configuration ring
------------------

The ring runs on ``ring_clk``. It enters at ``ring_in_*``, passes the top's node (node 8), then slices 0 to 7 (nodes 0 to 7), and leaves at ``ring_out_*``. Every node delays the stream by a fixed number of cycles, so frames leave in the order they entered.

A frame is six bytes with ``ring_in_valid`` high in six consecutive cycles. Idle cycles may separate frames.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 3:0
     - node number
   * - 0
     - 4
     - 1 write, 0 read
   * - 0
     - 5
     - done: set by the node that carried out the access
   * - 0
     - 6
     - error: set by a node that was addressed but refused the access (no such register, or a read-only register written)
   * - 0
     - 7
     - reserved, zero
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 
     - 32-bit data, least significant byte first; a read returns the register in these bytes, and every other frame leaves with them unchanged

A node passes on unchanged every frame that is not addressed to it. A frame addressed to a node that does not exist leaves with done and error both zero.

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 2:0 slice number, 15:8 ``TRACKER_ENTRIES``, others zero
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0 ``STOP``: the slice takes no new host request or fill into its pipeline; requests already in the tracker finish; reset 0
   * - 0x02
     - ``STATUS``
     - read
     - 0 ``INIT_DONE``, 1 ``STOPPED`` (``STOP`` is applied and the tracker is empty), 2 ``PARITY``, a copy of ``PARITY_LOG`` valid, 3 ``DEBUG_BUSY``
   * - 0x03
     - ``PARITY_LOG``
     - read
     - 0 valid, 3:1 way, 11:4 set of the lowest-numbered bad way in the first lookup that found one since the log was last cleared; cleared when a debug write rewrites that set and way; way and set are free while valid is 0
   * - 0x04
     - ``DEBUG_INDEX``
     - read, write
     - 7:0 set, 10:8 way
   * - 0x05
     - ``DEBUG_DATA``
     - read, write
     - the raw 32-bit filter entry to write, or the entry read
   * - 0x06
     - ``DEBUG_COMMAND``
     - read, write
     - write 1 reads the entry at ``DEBUG_INDEX`` into ``DEBUG_DATA``, write 2 writes ``DEBUG_DATA`` to it; read gives 0 busy, 1 the last command was refused

A debug write is carried out only while ``STATUS.STOPPED`` is set, and is refused otherwise. A ``CONTROL`` write and a ``DEBUG_COMMAND`` write in the frames right after it may reach the core in either order, so software reads ``STATUS`` after writing ``CONTROL`` and before it writes a debug command. A debug read may run at any time and takes the macro port between requests. The entry is written as given, parity bit included, which is how a parity error is injected for test. Software polls ``DEBUG_COMMAND`` until busy is clear before it reads ``DEBUG_DATA``.

``STATUS``, ``PARITY_LOG`` and a debug read's result are copied from the core domain, so they can be a few ring cycles old.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 3:0 node number 8, others zero
   * - 0x02
     - ``STATUS``
     - read
     - 7:0 ``INIT_DONE`` of each slice, 8 the core is out of reset

In both tables, bits outside the fields read as zero.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

A register write that the core must see, and every status value that the ring reads, crosses between the clocks through a request and acknowledge handshake on synchronizers with the data held still. A crossing interrupted by a reset of either side completes or is dropped cleanly, never half done. The status crossing keeps running through a core reset, so the ring reads the core's reset values while the core is held (see Core reset). A command that the ring has sent is carried out after a core reset once the clear walk has ended, unless the ring has already seen it acknowledged. A command cut off by a ring reset is either carried out whole by the core or not at all.

Reset
-----

``rst_n`` and ``ring_rst_n`` are separate. Each may be asserted and released at any time, asynchronously to its clock. The block synchronizes both edges to its own clock, so a reset pulse must last at least four cycles of that clock while the clock runs. Every slice enters and leaves reset in the same cycle. A reset reaches the logic through five registers after the pin (two in the synchronizer, two in the top and one in the slice), so the outputs of a domain hold their reset values from the sixth edge of its clock after the pin is asserted. At power-up they may hold any value until then.

Core reset
~~~~~~~~~~

A core reset drops every request in flight, empties every queue, and resets the tracker, the credit counters, ``PARITY_LOG`` and ``CONTROL.STOP`` on the core side. The link's transaction layer, the memory fabric and the clusters must be reset together with the core, because the home agent forgets what it had issued to them. The clusters must also give up every line that this block homes, because the cleared filter no longer records them. Since a cluster reset also drops the messages of any other home agent that shares the clusters, every home agent on those clusters is reset with them. After reset each slice clears its filter by writing all 256 sets invalid, which takes about 260 cycles. Until every slice has finished, ``link_req_ready`` is low, no credit is returned to the clusters and no fabric request is issued. The first credits may be sent in the cycle in which ``link_req_ready`` rises, never earlier. The first request offered in the cycle after ``link_req_ready`` rises is accepted. The ring side keeps its register values through a core reset, so ``CONTROL`` may read 1 while the core runs with ``STOP`` at 0 until ``CONTROL`` is written again. From 16 ring cycles after ``rst_n`` is asserted until it is released, every slice's ``STATUS`` reads ``INIT_DONE``, ``STOPPED`` and ``PARITY`` as 0 and its ``PARITY_LOG`` reads not valid.

Ring reset
~~~~~~~~~~

A ring reset alone does not disturb traffic. Frames on the ring are lost, the ring-side registers return to their reset values, and the core keeps the configuration it last received until the ring writes it again. The sender must hold ``ring_in_valid`` low while ``ring_rst_n`` is asserted, because the byte stages of the ring carry no reset. After the ring reset is released, the first frame may start in the next ring cycle.

Test
~~~~

With ``test_mode`` high, both reset synchronizers are bypassed so that the resets follow their pins directly, through the three registers behind the synchronizers, and the outputs hold their reset values from the fourth edge after the pin is asserted. ``scan_en`` shifts every chain. Chains never mix the two clocks.
