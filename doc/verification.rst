Home agent verification plan
============================

The block is verified by one self-checking testbench of the top, written from *Home agent interface*. It drives the host link, and it models the eight fabric ports and the four clusters as the specification describes their peers. A reference model predicts every response, snoop result, recall and grant. A filter model tracks the expected entry of every way that the bench has touched, and ring debug reads compare it with the macros. The slice has no bench of its own. Its sign-off runs the top bench with the slice instance ``u_slice0`` named, and every copy of the slice is exercised by the same runs.

Runs
----

Each run is one ``+test=NAME`` of ``tb/ha_tb.sv``. All of them run at both levels in sign-off's bench and gate-level checks, and in the landing checks.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus
     - Checked
   * - ``smoke``
     - ring basics, uncontended reads and writes, shared and exclusive fills with host traffic on their lines
     - link-to-fabric latency of at most 9 cycles, every response and message against the reference model
   * - ``random``
     - random host traffic and fills over a pool of lines in every slice
     - every response, snoop result and message
   * - ``same_line``
     - requests that meet on one line, with the follower taken at every cycle offset around the holder's end, fills behind writes and beside acknowledgments
     - one-at-a-time order on a line, read-after-write data, no lost wake-up
   * - ``hot_line``
     - one hot line a slice, three times the tracker deep, with fills of that line from every cluster
     - no deadlock with a full tracker, order and data on the hot line
   * - ``fill_evict``
     - fills and evictions on one set of every slice, with host traffic to the victims and to other lines of the set
     - one filter writer a set at a time, victim recalls before the new entry, waiting of host requests to a victim
   * - ``parity``
     - bad entries written through the ring debug path, a flipped tag bit, eight bad ways in one set, traffic on bad sets
     - recall from all clusters, bad ways never matched or written, ``PARITY_LOG``, refused debug writes while a slice runs
   * - ``credits``
     - full recall queues, fills at their credit limit, link stalls, slow clusters
     - credit limits at both ends, link backpressure, back-to-back lines of one slice
   * - ``core_reset``
     - core reset with its peers in the middle of a fabric write burst, and at power-up
     - outcome after reset, ring state kept, credits after the clear walk
   * - ``ring_reset``
     - ring reset in mid-traffic, with a debug command in flight and a frame on its way
     - traffic undisturbed, ring registers at reset values, core configuration kept, a frame in the first ring cycle after release
   * - ``first_cycle``
     - a request offered from the release of reset, a fill in the first cycle after its credit, a request held through a core reset
     - each is taken in the first cycle that the specification allows
   * - ``workload``
     - every slice busy, then one slice saturated with recall-free reads
     - ``FIGURE slice_cycles_per_line`` and ``FIGURE tracker_entries`` for the throughput goal, and the activity for power

Directed cases from the plan reviews
------------------------------------

Each finding of *Design review* that needs a test has one here. The cases below came from the second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Run
     - Check
   * - A fill of line X that meets an older host write of X (fabric write outstanding) and an older fill of Y in X's set, with Y placed in a free way or evicting a slow victim
     - ``fill_evict`` (``fill_behind_write_and_set_writer``)
     - the grant of X comes after the write's fabric response and after the fill of Y, and X, Y and the victim end in the ways the filter model predicts
   * - A flipped tag bit that makes the way of line V, held exclusive, name line X of the same set
     - ``parity`` (``tag_bit_error``)
     - the host write of X recalls all four clusters and leaves the bad way as it was, and a later host read of V recalls its holder before the fabric read
   * - Credits after power-up and after a core reset
     - ``core_reset`` (``credits_after_reset``, ``recall_credits_after_reset``)
     - no acknowledgment or fill credit before the clear walk ends, exactly four of each per cluster, four recall-channel messages taken without a returned credit and the fifth only after one, and the first fill after its credit served
   * - Fabric error on one of eight outstanding reads of one slice
     - ``smoke`` (``error_among_reads``)
     - only that read's response carries the error status

System cases not built
----------------------

These cases need more than one home agent, or a model of the parent, and no bench of that size exists. The rules they check stand in *Home agent integration*, section "Two instances".

- Two home agents on shared clusters and memory. Host requests and fills for one line sent to different agents must be shown impossible by the parent's address map. A bench with both agents would send a line's host request and a fill of it through the two paths and check that the parent's routing takes both to one agent.
- A core reset of one agent with its peers. A bench with both agents would reset both, the fabric and the clusters together in mid-traffic, and check that neither agent is left with an entry that is never released.

Gate-level and four-state runs
------------------------------

Sign-off's gate-level check runs every run above on the synthesized and the final netlist of each level from three random start states and from all ones. The project's own reset check (``make check-reset``) runs the RTL top in four states, with both reset pins low from the start, and fails if any control output is still unknown after reset. The scan check (``make check-scan``) shifts a pattern through every chain of both levels on the layout netlists.

Coverage and mutants
--------------------

Sign-off's coverage check holds the runs to 90% of the RTL's lines and branches at both levels. Its mutant check draws 30 mutants over all modules and 20 in control logic, and the runs must catch 85% and 70% of them. A surviving mutant gets a better check, never a change to the design.
