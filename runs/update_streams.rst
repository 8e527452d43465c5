Update interval by request stream
=================================

Run ``update-streams-1`` measured the update interval of four request streams on the RTL with ``scripts/update_streams.sh``, which builds the testbench with Verilator and runs ``+test=update_streams``. Sixteen IPv6 classes are configured with rising lengths, one interface is enabled and the table is nearly empty. Keys arrive in every core cycle except the idle pattern, and the buffer always holds at least 14 requests, so the engine never waits for work. Each figure is the mean over 60 answered updates after 8 of warm-up. No insert relocated, and the bench found no answer or verdict that disagreed with the model (72,097 verdicts and 1,532 responses checked).

=====================================================  ======  =====  ==============
Stream                                                 Single  Pairs  Groups of four
=====================================================  ======  =====  ==============
unrelated prefixes                                     42.0    42.0   42.0
one prefix inserted and deleted in turn                42.0    42.0   84.0
eight prefixes whose bank-0 counters share a word      42.0    42.0   84.0
each insert followed by a read of ``TABLE_ENTRIES``    42.0    84.0   168.0
=====================================================  ======  =====  ==============

Four figures are above the limit of 64, and the check ends with ``update_streams: FAIL``. The workload run's figure of 44.1 cycles stands, because its updates are of unrelated prefixes.

Cause
-----

The engine starts a second update only when it shares no counter word and no table word with the first (Specification, section Two updates in flight). A dependent update is held until the first has loaded its write slot, so its read follows that write. With four adjacent idle slots every 84 cycles, each group then serves one read and one write, which is one update per 84 cycles. Single slots and pairs still give 42, since each update needs two slots either way.

A register request waits until both update contexts are idle, which is after the write slot of the insert before it. It then takes three cycles in the register unit while the decode stage holds every later request back. The next insert reaches the head about eight cycles after the write slot, when the pair or group has ended, so each insert spends two pairs or two groups.

Mending either needs a change to the update engine: a pending write forwarded into a dependent update's read, and register reads that let later updates start. Neither was made, and the miss stands in ``signoff/pending`` under ``update_streams``.

Checks of the check
-------------------

``tests/cases/update_streams_bad/run.sh`` gives the script five written logs. The log with every figure at 42.0 and ``BENCH PASS`` passes. A figure at 64.1, a missing figure, a figure that reads ``nan`` and a log without the bench's last line each fail. The time-outs of the build (900 s) and the run (300 s) were not exercised.

The build took 52 s and the run 23 s. The bench's nine sign-off runs do not include this test, because its failure would fail every check that needs all runs to pass. Seeds 2 to 4 gave the same twelve figures.
