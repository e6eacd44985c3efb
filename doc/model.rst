Ordering models
===============

The bridge must send each stream's lines in invocation-counter order, and each line's MAC must use the tag mask E(K, J0) of its
own counter. Both rules rest on a small amount of shared state: the stream counters, the line queue, the carried tag masks, the
two keystream buffers and the east port register. We checked them with two Murphi models, verified by rumur, while the RTL was
being written.

- ``model/messages.m`` follows the messages between the units without timing. A unit that receives a message it does not expect
  in its present state raises an error.
- ``model/pipeline.m`` follows the sequencer, the job scheduler, the carried masks, the keystream buffers and the packer cycle by
  cycle, with the stalls and the one bypass that the specification states (Keystream engine).

``make model`` runs ``make -C model``, which builds and runs both models and fails if any of them finds an error, misses a
scenario that it must reach, or runs past five minutes. It needs the Debian package ``rumur`` and a C compiler, and it does not
run in CI. ``make -C model negative`` runs broken variants and succeeds only if each of them is caught.

Message model
-------------

The model holds the west port register, the merger with its open-line entries and stream states, the line slots with their data
and byte-valid words, the close port, the sequencer with its counters and queue, the engine with its jobs in flight, the carried
mask of each stream, the two keystream buffers, the key unit and the east port register. The messages are:

- stores, merged, opening a line or dropped for an inactive stream,
- closes when full, on capacity, on timeout, and from fences and drains,
- FENCE, KEY, ENABLE, ENABLE 0 and COUNTER packets, each drain waiting for an empty block,
- key expansion with its hash-subkey job and key done,
- data jobs and M jobs with their results, and the carried mask's PENDING and VALID updates,
- the line's data beats and its MAC beat, and their acceptance by the east,
- slot release back to the merger.

Streams start disabled and unkeyed, as after reset. The east may stall for any time, and a timeout may close any open line
whenever the merger executes no configuration packet.

======================== ===========================================================================================
Property                 Check
======================== ===========================================================================================
Ownership                every line slot has exactly one owner (free list, open entry, close port, queue or buffer);
                         jobs and results only address reserved buffers; a carried mask is cleared only with no line
                         or job of its stream in the block
Data                     a store's byte leaves in the packet of its own line, exactly once, unless a later store
                         overwrites it in the same open line or its stream was inactive; no stale byte-valid bit
                         reaches a packet
Order                    lines leave in close order; each stream's counters leave consecutively; beats of two
                         packets never interleave; a store after a fence never merges into a line from before it;
                         every keystream, H and mask belongs to the key the line closed under
Deadlock                 from every state, a path exists on which every closed line leaves (a liveness property),
                         and no state has no successor
======================== ===========================================================================================

Sizes: 2 streams, 2 line addresses, 1 open-line entry, 2 line slots, 2 keystream buffers and 2 jobs in flight. One store at a
time carries a tag for the data checks and the others are untracked, which is enough because stores are interchangeable.
Counters are kept relative to the next counter the east expects of the stream, and key generations relative to the current
key, so that states differing only by an offset are one state.

The model leaves out MBIST, the TIMEOUT opcode (timeouts fire nondeterministically instead), stores without an enabled byte,
LANES = 1 and all timing. With one open-line entry a fence or drain closes at most one line, so the oldest-first order among
several open lines of one stream is not exercised. The header and both ciphertext beats are one step, and the two data jobs are
one job.

Pipeline model
--------------

One rule is one ``clk`` cycle, in which every unit reads the state at the start of the cycle and writes the next state. The
inputs are a close from the merger at any free line slot (at most one a cycle, into the close port register), ``east_ready``,
and, between cycles with an empty block, a drain that clears a stream's carried mask.

- Sequencer: the counter is read, incremented and written back in the cycle the close port is taken, the slot table entry is
  written and the line is pushed on the queue, whose head the engine sees in the next cycle.
- Scheduler: the two engine slots issue on alternate cycles and a job holds its slot for JOB_CYCLES cycles, with no idle cycle
  between jobs. A line is popped only when the previous line's jobs have all issued and a buffer is free, its first data job
  issues in the pop cycle, and its jobs issue in the order D1, D2, M. An M job waits while its stream's carried mask is not
  EMPTY.
- Carried mask, per stream: the pop reads it to decide whether the line uses it. An M job sets PENDING(c+1) at issue and
  VALID(c+1) with lane 1's result.
- Buffers: reserved at pop, written by the results, freed in the cycle after the line's MAC beat is loaded.
- Packer: header, two ciphertext beats and the MAC beat into the east port register, which takes a new beat in the cycle its
  beat is taken. The line slot is released with the second ciphertext beat. S is ready GHASH_CYCLES after it. The MAC needs S and
  the line's own mask or a VALID carried mask for its counter, and consumes the carried mask.

It checks that every MAC uses the mask of its own counter, that the carried mask is written at most once a cycle and that a
PENDING mask has its M job in a lane, the ownership of line slots, buffers and lanes, and the same order properties as the
message model. For deadlock, the west may stop at any state while the east takes every beat; the block must then empty within
DRAIN_BOUND cycles, which also excludes a livelock.

The pipeline model leaves out the merger, key expansion with the hash-subkey job, MBIST and LANES = 1. GHASH is a fixed latency
after the last ciphertext beat, and the line-store read latency is folded into the beats. A freed line slot may close again in
the next cycle, which is sooner than the merger can manage.

Results
-------

The runs below used 4 threads on a shared machine, and ``make -C model`` took 294 s with the compilation of the verifiers.
``pipeline_timed`` is the pipeline model with the design's 28-cycle jobs and a 12-cycle GHASH tail (C2, C3 and the length
block), with one line slot fewer to stay within five minutes.

================= ================================================== ============ ========
Run               Sizes                                              States       Time
================= ================================================== ============ ========
messages          as above                                           6,004,931    138 s
pipeline          2 streams, 4 line slots, jobs 6, GHASH 3           505,908      5 s
pipeline_timed    2 streams, 3 line slots, jobs 28, GHASH 12         16,957,508   114 s
================= ================================================== ============ ========

No model found an error, and every scenario cover was reached, among them a capacity close, a store waiting for a free slot, a
drain waiting for another stream's line, both buffers holding lines of one stream, and an M job waiting for an unused carried
mask. At the small size the longest drain takes 40 cycles, so DRAIN_BOUND is 48 there and 400 at the design's lengths.

``make -C model negative`` breaks one rule at a time. Each variant is searched with one thread, so its counterexample is a
shortest one.

============================ ============================================ ============================================
Variant                      Broken rule                                  Violation found
============================ ============================================ ============================================
messages_lazy_fence          a fence retires at once and leaves its       store after a fence merged into a line
                             lines in the CAM until they close            from before it (15 steps)
messages_no_mask_stall       M job issues whatever the carried state      a line using the carried mask does not find
                                                                          it VALID at its MAC
pipeline_no_mask_stall       M job issues whatever the carried state      case 1 below
pipeline_early_decision      the pop reads the carried state of the       case 2 below
                             previous cycle
============================ ============================================ ============================================

Findings
--------

The ordering rules of the specification hold in both models. What the models found:

- In the scheme as specified, the MAC of a line that uses the carried mask never has to wait for it. The previous line of the
  stream needs the same M job for its own mask and leaves first, so the mask is VALID by then. The message model keeps this as
  an invariant. The RTL can assert it rather than build a wait.
- Case 1, the review's case SR-3, is real: without the M-job stall an east stall lets a later M job overwrite an unused mask.
- Case 2: the decision to use the carried mask must see the PENDING state that the previous line's M job set when it issued.
  A pop that decides one cycle early, for example from a registered pop request, misses it, runs its own M job, and that job
  then waits forever behind a VALID mask that nobody will use. The whole block stops.
- The M-job stall costs rate on one stream. With back-to-back full lines on one stream the stall fires at every second line,
  because the next M job comes before the line in between has formed its MAC. A deterministic run of the pipeline rules at the
  design's lengths (one stream, a close whenever a slot is free, east always ready, 40 lines, in a copy of the model that was
  not kept) gave 35.5 cycles a line, against the specification's 35.

Proposed fix for the last point: copy the carried mask into the line's buffer as soon as the line holds a buffer and the mask
is VALID, and set the carried state to EMPTY then. The M-job stall stays as a safety net. ``make -C model proposal`` runs the
pipeline model with this copy (``MOVE_CARRIED_MASK``). It passes every check at both sizes (558,776 states in 6 s and
19,039,796 states in 131 s), and an invariant confirms that the stall then never fires. The same deterministic run gave 35.0
cycles a line. Note that two buffers held for about 70 cycles each leave no margin on that figure. The keystream engine's claim
of the carried mask in the cycle after the pop follows the same idea, with a claimed state and three tag-mask entries in the
packer. The model does not cover those details.

Case 1: east stall, M job without the stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines A, B and C of one stream get counters 0, 1 and 2. The trace is from ``pipeline_no_mask_stall`` (jobs of 6 cycles).

===== =====================================================================================================
Cycle Event
===== =====================================================================================================
0-1   A closes and is queued with counter 0
2     A is popped into buffer 0 and D1(A) issues. The carried mask is EMPTY, so A runs its own M job
3     D2(A) issues. A's header is loaded into the east port register, and the east stalls until cycle 10
8     M(A) issues, carried state PENDING(1)
9-10  B closes and is queued with counter 1
11    The east takes A's header. B is popped into buffer 1, finds PENDING(1) and will use the carried mask
13    M(A) finishes: A's own mask, carried state VALID(1)
15-17 C closes and is queued with counter 2. A's MAC beat is loaded in cycle 16 and buffer 0 is freed, so C is
      popped into it in cycle 17
18-20 A's MAC, B's header and B's first ciphertext beat leave. B's second ciphertext beat waits in the port, and the
      east stalls from cycle 21
23    M(C) issues with the stall removed, and the carried state goes from VALID(1) to PENDING(3) before B has used it
24    B's MAC is due and finds PENDING(3). Had M(C) finished first, B's MAC would carry J0(3)
===== =====================================================================================================

Case 2: use-carried decision one cycle early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines A and B of one stream close in cycles 0 and 1, and the east takes every beat from then on.

===== =====================================================================================================
Cycle Event
===== =====================================================================================================
2     A is popped into buffer 0 and D1(A) issues, D2(A) follows in cycle 3
8     M(A) issues, carried state PENDING(1)
9     B is popped into buffer 1, but its decision reads the carried state of cycle 8, which was EMPTY, so B plans
      its own M job
13    M(A) finishes, carried state VALID(1). Only B could use it, and B does not
14-15 D2(B) issues, and M(B) is due in cycle 15. It waits for EMPTY, which never comes. B's MAC is never formed,
      and every line behind B stops
===== =====================================================================================================
