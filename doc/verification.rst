Home agent verification plan
============================

The block is verified by one self-checking testbench of the top, written from *Home agent interface*, and by a system bench with two tops (section "System case"). It drives the host link, and it models the eight fabric ports and the four clusters as the specification describes their peers. A reference model predicts every response, snoop result, recall and grant. A filter model tracks the expected entry of every way that the bench has touched, and ring debug reads compare it with the macros. The slice has no bench of its own. Its sign-off runs the top bench with the slice instance ``u_slice0`` named, and every copy of the slice is exercised by the same runs.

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

System case
-----------

The accelerator carries two home agents on the same clusters and HBM, so the system bench ``tb/ha_system_tb.sv`` places two tops on RTL side by side. Each has its own host link, and the sixteen fabric ports share one memory model. The lines are split by ``la[11]``, which keeps every slice and set of both agents in use. Each link has its own tags, with bit 15 naming the agent, and one reference model predicts the responses of both links.

Each cluster has its three channels to each agent. We model it with one cluster model per agent, which holds the lines that its agent homes and sends fills only for them. The two models of a cluster share the memory image and the coherence record, which is all that two disjoint sets of lines have in common.

A run goes through the steps below, with both agents working at once.

- On lines of one slice and set in each agent, cluster 1 takes the line exclusive and writes it, a host read recalls it and must return the cluster's data, cluster 2 shares it, and a host write recalls both.
- Nine fills into one set of each agent, the ninth evicting.
- Mixed traffic, 400 requests a link with 40% writes, fills from every cluster, silent drops, cluster writes, fabric errors and stalls on the link and fabric.
- A core reset of both agents, the fabric and the clusters, taken in the middle of a fabric write burst with 2,000 more requests a link on their way.
- On each link a request in the first cycle in which it can be taken, one held from the release and one offered in the cycle after ``link_req_ready`` rises (the seed decides which link takes which), and a fill in the cycle after each agent's first fill credit.
- The directed steps again on lines held before the reset, then 300 requests a link, and a drain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where
   * - data, status and snoop of every response beat on both links, and the link that carries it
     - reference model, at every beat
   * - no grant against another cluster's copy, no host access at the fabric past a copy that it must recall
     - coherence record, at every grant and fabric access
   * - each line served by one agent only
     - reference model, at every host request, fabric request, recall, grant and fill
   * - recalls and grants of the directed steps
     - a filter model of each agent
   * - quiet ports during reset and the clear walk, no credit before the agent's own ``link_req_ready`` rises
     - every cycle, each agent
   * - no tracker entry left busy after the reset
     - the drain: every request answered, every fill granted and every credit home at both agents

``make system`` builds the bench in Verilator, with the RTL's assertions on, and in the team's simulator, and runs each with ``+seed=1`` and ``+seed=2``. All four runs passed on the frozen RTL of 2359bd9 and again on the RTL of 8b6e934, which registers the response arbiter's inputs. On the latter they answer 1,516 to 1,525 host requests and grant 859 to 894 fills in 7,844 to 8,306 cycles, and 48 to 56 requests are outstanding when the reset falls. The landing checks run it as ``ci-system``.

The bench must fail on two bad cases in ``tests/cases``, and ``make system`` runs both.

- ``system_wrong_home.patch`` sends the host requests of one directed line to the agent that does not home it. The read then misses that agent's filter and returns memory older than the cluster's write, and the home rule, the coherence record, the snoop prediction and the link check all report the fault.
- ``system_one_agent_reset.patch`` leaves agent 1 out of the reset in mid-traffic. Its link stays ready through the reset, and the reset-window check reports it, followed by the fabric model taking the last beats of agent 1's write burst as writes that no host request asked for.

The following are not covered by the system bench.

- It is not part of sign-off, whose bench has one top, so it has no gate-level, coverage or mutant runs.
- The rings are held idle.
- Only one split of the lines is run, and no line reaches both agents outside the first bad case.
- A reset of one agent alone is outside the specification and runs only as the second bad case.
- The cluster models take the end of the clear walk from both agents' ``link_req_ready`` together. The two agents leave it in the same cycle in every run, and a per-agent check in the bench covers the credits.

Gate-level and four-state runs
------------------------------

Sign-off's gate-level check runs every run above on the synthesized and the final netlist of each level from three random start states and from all ones. The project's own reset check (``make check-reset``) runs the RTL top in four states, with both reset pins low from the start, and fails if any control output is still unknown after reset. The scan check (``make check-scan``) shifts a pattern through every chain of both levels on the layout netlists.

Coverage and mutants
--------------------

Sign-off's coverage check holds the runs to 90% of the RTL's lines and branches at both levels. Its mutant check draws 30 mutants over all modules and 20 in control logic, and the runs must catch 85% and 70% of them. A surviving mutant gets a better check, never a change to the design.
