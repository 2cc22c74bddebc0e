Merge protocol model
====================

The ordering protocol of ``tp_merge`` is checked with a Murphi model,
``model/merge.m``, which Rumur turns into a C verifier. The model holds the
smallest merge at which requests collide: two tiles, one two-input merge node
and the sink behind it. It steps every register at once on each clock edge,
so the registered links and the registered ready loop behave as in the RTL.
``make model`` builds it and runs it outside CI.

What the model holds
--------------------

.. list-table::
   :header-rows: 1

   * - variable
     - register it stands for
   * - ``link[i]``
     - output register of tile i: up to two cluster times and ``out_mark``
   * - ``floor[i]``
     - earliest time that tile i may still send
   * - ``tile_ready[i]``
     - the tile's registered copy of ``out_ready``
   * - ``queue[i]``
     - node input queue i, ``DEPTH`` entries in arrival order
   * - ``mark[i]``
     - watermark of input i as recorded by the node
   * - ``ready[i]``
     - the node's ready register for input i
   * - ``out_mark``
     - watermark that the node forwards with the clusters it passes
   * - ``last_out``
     - time of the last cluster passed to the sink
   * - ``held[i]``
     - clusters sent by tile i and not yet passed (a count kept for the
       check only)

A cluster is reduced to its time. Entries of a queue or link register that
hold no cluster are left undefined, so they do not multiply the states.

The single rule ``cycle`` is one clock edge. Its parameters are the choices
of the environment in that cycle: the new watermark and the clusters that
each tile loads, and whether the sink accepts. At the edge the node first
passes up to two clusters if the sink accepts, then forwards its watermark,
then appends the contents of each link register to its queue, and loads each
ready register from the number of free entries that the queue has after the
edge. The tile's copy of ready takes the old value of the node's register,
and each tile loads its output register.

Tiles
~~~~~

A tile may load new clusters only while its copy of ready is high. Every
cluster it sends is at or above its earlier clusters and its earlier
watermark, and the watermark never falls. Nothing ties a cluster to the
watermark sent with it, so a tile that computes ``out_mark`` before or after
removing the clusters it sends is covered, and so is a merge node feeding its
parent. The watermark is loaded every cycle, also when the tile's copy of
ready is low.

Merge node
~~~~~~~~~~

A head passes when the other input's head, or its recorded watermark if that
input is empty, is equal or later. When both heads are equal the lower input
goes first. The second pass of a cycle compares the next entry of the input
just taken, or that input's watermark once its queue is empty. The node
forwards the smallest of both recorded watermarks and both heads, taken
before this edge's pass. The constant ``STRICT_PASS`` selects the plan's
rule instead, which passes a head only when the other side is strictly
later.

Time window
~~~~~~~~~~~

Times are plain integers from 0 to ``TIME_LAST`` and watermarks go one
higher. After each edge every value is moved down by the forwarded
watermark, which is the oldest value still live. The short range therefore
behaves as a clock that never stops, and tiles never run out of times. A
value that fell below the forwarded watermark would leave the range at this
step, and Rumur reports that as a range error.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - fails when
   * - ``output order``
     - assertion at each pass
     - a cluster is earlier than the one passed before it
   * - ``output below its watermark``
     - assertion at each pass
     - a cluster is earlier than the watermark forwarded at an earlier edge
   * - ``watermark fell``
     - assertion at each edge
     - the forwarded watermark decreases
   * - ``node queue overflow``
     - error at each edge
     - a link register delivers clusters that the queue has no room for
   * - ``cluster count``
     - invariant
     - ``held[i]`` differs from the clusters in link register i and queue
       i, so a cluster was lost or duplicated
   * - ``full rate``
     - invariant
     - ready is low while its queue holds two clusters or fewer
   * - ``progress``
     - invariant
     - both queues hold clusters and neither head may pass

The first three checks hold the node's output to the same rules as a tile's
output, so a node can feed another node and the result carries up the tree
of ``tp_merge``.

``full rate`` covers two clusters a cycle on one link. A queue that is
drained at two a cycle holds exactly the two clusters that arrived at the
last edge, and its ready must stay high for the tile to keep sending.

``progress`` stands for deadlock freedom. A link register always delivers at
the next edge, and an empty input releases the other head once its watermark
reaches that head, which will happen because ``out_mark`` follows
``time_now``. The node can therefore only hang when both inputs hold clusters
and neither head may pass. Rumur's ``liveness`` property was tried first,
but its final pass over 1.3 million states did not finish within minutes.

Every check was seen to fail once on a changed model:

.. list-table::
   :header-rows: 1

   * - check
     - change
   * - ``output order``
     - an empty input counts as later than every head
   * - ``output below its watermark``
     - the node forwards the larger input watermark (window slide off)
   * - ``watermark fell``
     - the node forwards only each input's head or, if empty, its watermark
       (window slide off)
   * - ``node queue overflow``
     - ``DEPTH`` 4 and ``THRESHOLD`` 2
   * - ``cluster count``
     - the queue keeps only the first of two arriving clusters
   * - ``full rate``
     - ``DEPTH`` 7 and ``THRESHOLD`` 6
   * - ``progress``
     - ``STRICT_PASS`` set

Note that the third change is the rule as first written for the model. A
queued cluster can be later than its input's watermark, so the forwarded
watermark fell when that input drained. The forwarded watermark must
therefore include both input watermarks even while both inputs hold
clusters, as the :doc:`specification` states.

Size
----

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``TIME_LAST``
     - 1
     - two cluster times live at once, watermarks up to 2
   * - ``DEPTH``
     - 8
     - entries of each node input queue
   * - ``THRESHOLD``
     - 6
     - ready is high when at least this many entries are free after the
       edge
   * - ``STRICT_PASS``
     - false
     - plan's strict pass rule when true
   * - ``SINK_STALLS``
     - true
     - the sink may refuse in any cycle

A state takes 84 bits. Each tile has 18 choices a cycle, so a state has up
to 648 successors.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model holds one node, not the 8-to-4-to-2-to-1 tree, and relies on the
output checks above for the upper levels. It does not hold the extra
register stage of the root links, the 24-bit modulo comparison and the
stall guard that keeps it valid, the cluster words, the pairing of clusters
into beats and the ``cfg_flush`` timer, the queue SRAMs and the output skid
buffer, or a reset in mid-traffic. The tile's own reorder queue and release
rule are replaced by the tile rules above.

At most two distinct cluster times are live at once. A model with three
(``TIME_LAST`` 2) did not finish within 280 s on two threads, even without
sink stalls.

Decisions
---------

The specification leaves the following open, and the model fixes them. The
RTL must follow them or the model must be changed and run again.

- The node's ready register is loaded from the number of entries free after
  the edge, that is after this edge's passes and arrivals.
- Clusters that arrive at an edge may use entries freed by a pass at the
  same edge.
- ``out_mark`` travels in the tile's output register with the clusters and
  is loaded every cycle. The node records it at the edge at which it
  appends the clusters that came with it.
- The forwarded watermark is computed before the edge's pass, so it does not
  wait for the pass result. It is up to one cycle late, which is safe.
- After reset both ready registers are high.
- The half and root nodes register the mark that comes from the node below
  them. A mark one cycle old is still a lower bound of what that node will
  send, so the rule holds; the model, which has one node fed by tiles, does
  not check this step.
- A sink that stalls is allowed in any cycle. Deadlock freedom assumes that
  it accepts again and that every tile's watermark keeps rising with
  ``time_now``.

Node queue depth and threshold
------------------------------

When the node loads its ready register at edge n, the tile's copy follows at
edge n + 1, and the tile's output register stops loading at edge n + 2.
Clusters therefore still arrive at edges n + 1, n + 2 and n + 3, two at each,
so ready must mean six free entries. A link that runs at two clusters a
cycle leaves the two latest arrivals in the queue after each edge, so the
queue needs two entries more than the threshold.

.. list-table::
   :header-rows: 1

   * - link
     - ``DEPTH``
     - ``THRESHOLD``
     - checked
   * - tile output register straight into the node
     - 8
     - 6
     - yes
   * - one extra register stage each way (root links)
     - 12
     - 10
     - no, derived by adding four cycles of two clusters

The model confirms the first row from both sides. With ``THRESHOLD`` 5 the
queue overflows, and with ``DEPTH`` 7 the ``full rate`` check fails.

Results
-------

The runs of ``make model`` use four threads and the others used two. A
failing run stops at its first error, so its state count depends on the
thread count.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
     - states
     - time (s)
   * - fixed
     - as in the file
     - no error
     - 1,331,583
     - 153
   * - plan pass rule
     - ``STRICT_PASS`` true
     - ``progress`` failed
     - 3,672
     - under 1
   * - plan queue
     - ``DEPTH`` 4, ``THRESHOLD`` 2
     - ``node queue overflow``
     - 40,338
     - 1
   * - both plan rules
     - ``STRICT_PASS`` true, ``DEPTH`` 4, ``THRESHOLD`` 2
     - ``progress`` failed
     - 3,510
     - under 1
   * - sizing
     - ``THRESHOLD`` 5
     - ``node queue overflow``
     - 1,370,765
     - 115
   * - sizing
     - ``DEPTH`` 7
     - ``full rate`` failed
     - 1,134
     - under 1

``make model`` runs the fixed model and the two plan runs in 2 min 40 s.
It fails unless the fixed model reports no error and each plan run reports
its own error.

Counterexamples
~~~~~~~~~~~~~~~

Equal heads under the strict rule (S1 of :doc:`design_review`):

.. list-table::
   :header-rows: 1

   * - edge
     - tiles load
     - node queues after the edge
   * - 1
     - one cluster at time 0 each, watermarks 0
     - empty
   * - 2
     - nothing
     - one cluster at time 0 in each, watermarks 0

Neither head is strictly earlier than the other, so neither passes again and
the merge hangs. A testbench needs the same time in two regions that share a
node, arriving while neither watermark has passed it, for example a
calibration pulse in regions 0 and 1.

Four-entry queue with a two-free ready (S5 of :doc:`design_review`), with
the sink stalled throughout:

.. list-table::
   :header-rows: 1

   * - edge
     - tile 1 loads
     - queue 1 after the edge
     - ready 1 after the edge
   * - 1
     - 1 cluster
     - 0
     - high
   * - 2
     - 2 clusters
     - 1
     - high
   * - 3
     - 2 clusters
     - 3
     - low
   * - 4
     -
     - 5 needed, overflow
     -

The tile loaded its last pair at edge 3 from its copy of ready, which was
still high. A testbench needs one region to send five clusters in three
cycles while its node cannot pass them, either because ``cl_ready`` is held
low or because the node's other input keeps a lower watermark.
