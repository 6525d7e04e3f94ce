Closure runs
============

Repeatable synthesis
--------------------

The netlist of the port taken by two continuous-integration runs of commit
``3859604`` differed from the release build of the same RTL in eight lines.
Both came from ``insbuf``, which numbered the buffers of the tied bus
``u_queues.refill_alone`` in the opposite order::

    Add trc_port/$auto$insbuf.cc:97:execute$96906: $auto$hilomap.cc:47:hilomap_worker$96904 -> \u_queues.refill_alone[7]
    Add trc_port/$auto$insbuf.cc:97:execute$96906: $auto$hilomap.cc:47:hilomap_worker$96904 -> \u_queues.refill_alone[0]

Every earlier line of the two logs matched, but for the path of the ABC
constraint file. Twelve port syntheses started together on the idle machine
gave one netlist, but 24 started together, so that the 15 cores were
oversubscribed, gave three: 22 matched the release build and two had the bus in
another order. Yosys 0.69 splits some passes over a thread pool of its own
(``YOSYS_MAX_THREADS``), and the order in which the threads' results are merged
depends on their scheduling. With ``YOSYS_MAX_THREADS=1`` the same 24
concurrent runs gave 24 identical netlists, equal to the release build's.

The Makefile now exports ``YOSYS_MAX_THREADS=1``. Two clean checkouts of
commit ``173819c`` synthesized both levels side by side with ``make port-synth
top-synth`` while a top build ran on eight threads:

.. list-table::
   :header-rows: 1

   * - Level
     - First checkout
     - Second checkout
     - Release build of P9 and T7
   * - ``trc_port``
     - ``87c334c9``
     - ``87c334c9``
     - ``87c334c9``
   * - ``trc_top``
     - ``73e5c8b5``
     - ``73e5c8b5``
     - ``73e5c8b5``

The figures are the first digits of each ``1_synth.v``'s MD5 sum. The placed
port of a later run (P10, started from the same netlist at commit ``173819c``)
wrote a DEF identical to P9's after global and after detailed placement, so the
OpenROAD stages repeat at their fixed thread count of eight.

Each stage's stamp now also takes the SDC that the stage reads and, at the
top, the port's timing views (detailed placement, clock tree, shift repair,
global route, ECO and the top's own views).
