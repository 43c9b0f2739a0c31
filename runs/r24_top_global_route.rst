Top global route: where the overflow lies
=========================================

The top has not been routed globally without overflow. Two congestion runs
were made with ``flow/common/congestion.tcl`` (a quarter of every layer held
back, signals on M2 to M7), which routes without saving anything.

On r20's placement, with the extra passes bounded to three, the global route
ended with this overflow:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Total overflow
   M2      1345590     333983      24.82%            17395
   M3      1522332     499181      32.79%            18252
   M4      1279151     306997      24.00%            13219
   M5      1131671     281045      24.83%             2908
   M6       876754     164072      18.71%             2858
   M7       878666      94561      10.76%              622
   Total   7034164    1679839      23.88%            55254

Usage is low on every layer, so the overflow is local. Of the 26,120 units
in the congestion report, 23,223 lie in cells of no capacity inside the
engines (11,528 in engine 3, 5,111 in engine 1, 4,648 in engine 2), where
the engine's abstract blocks M1 to M6 and the top has only M7, which runs
north and south. They come from 183 nets in engine 3 and 223 elsewhere,
each crossing 100 to 160 cells. The worst are chains of long-wire repeaters
that the resizer placed on straight lines across an engine, for example
from the descriptor store at (434, 395) um to the channel west of engine 3
at (230, 369) um, and the nets that drive ``wc_evict_done_line`` of
engines 2 and 3 together. No layer crosses an engine east to west, so such a
net must go round through the band or the channels, about 180 um further.
The rest, 2,897 units, lies in the top's own rows and at the engines'
edges; where in the rows it gathers was not mapped.

On r23's database (new tree and the lanes on the bump row), the run was
stopped after 75 minutes in its eleventh round of ten extra passes, before
any figure was written.

Next steps that follow from this: buffer long nets along routes that go
round the engines (or run the repair after a global route, on its routed
wires), and measure the demand of the 12 um channels against the engines'
pins that face them.
