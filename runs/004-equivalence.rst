004 Equivalence in two proofs
=============================

The flow's equivalence check proves the stitched netlist of global
placement (scan flops, port buffers, timing repairs, chains) equal to the RTL,
with ``scan_en`` and ``scan_mode`` held at 0 and ``scan_out`` taken off both
sides. CI needs it within its 20 minutes.

First tries
-----------

One job from the RTL straight to the stitched netlist, registers free and the
synthesis stages as hints, ran past 15 minutes without a verdict on the
full design and was stopped. The same pair with registers paired by name
ended in 3 min 12 s with no verdict, as 3,666 registers found no partner.
The reference names some registers by the elaborator (unnamed words of
arrays and local variables), so they can't pair by name with the netlist.

Fix
---

The check is split at the synthesis netlist, which carries the stage hints
that match it:

======================================  ==============  =======  ==========
Proof                                   Registers       Time     Result
======================================  ==============  =======  ==========
RTL against synthesis netlist           free, hinted    21 s     equal
synthesis against stitched netlist      paired          5 s      equal
======================================  ==============  =======  ==========

The second proof drops the 4,724 tap and endcap cells of the layout and
compares the ten macros at their pins. Both results come with a certificate
that the checker accepted. ``make equivalence`` now takes 25 s with
8 threads.

Three streams
-------------

With NUM_STREAMS at 3 (RTL 5a5e51e) the first proof ended without a verdict
after 7 minutes, with 21 unnamed registers of the reference left without a
partner. The reference writer warns that the SDP writer reads ``sdp_last``
and ``sdp_length`` past their ends at three streams, which the reference
holds as x and the netlist as some value. Once such an x was let match any
value, the job proved the design in 17 s. The SDP writer then took the
selected stream's last flag and length through its one-hot grant (RTL
8217ab4), no read passes an end, and the job is back to the strict reading of
x, which proves the design in 24 s.

What was not checked
--------------------

Both proofs leave ``control_rule`` off, so glitches on clocks and resets and
the crossings are not judged here. The scan shift path is not judged by
equivalence (``scan_en`` is held at 0); the chains are checked by the floorplan
check's chain trace.
