r06 Placed setup timing of sample_clk
=====================================

Run r03 left sample_clk setup at -0.492 ns on 81 endpoints. The paths were read
one class at a time and each was fixed at its cause.

The tap slices' stage 6 partial products waited on the accumulators, whose
bits drove the long tap-output wire and about 22 multiplier inputs through a
string of small buffers. The multipliers now read kept copies of the 16-bit
coefficients, loaded on the same gated edge from the same next value, so stage 6
still multiplies by the live coefficients. The correlator took y and s straight
from the equalizer's stage 8 into its multipliers across the die. A plain
register now takes the long wire, and the partial products follow a cycle
later. Window results are published two cycles later, within the 28 cycles
that the specification allows. The BIST compare broadcast the expected word to
416 XOR inputs. Each word is now reduced to all-zeros and all-ones flags first,
and the run is one cycle longer. The equalizer's stage 8 saturation moved to the
start of stage 9, which leaves the sample's latency unchanged. Last, a second
setup repair runs on the legal placement, because legalization moved cells a
few microns from where the first repair timed them.

======================== =========== ============ =========== ============
Figure                   r03         RTL fixes    + repair     Target
======================== =========== ============ =========== ============
sample_clk WNS (ns)      -0.492      -0.084       -0.043      0.000
sample_clk TNS (ns)      -13.26      -0.860       -0.164      0.000
Failing endpoints        81          24           6           0
Reset recovery WNS (ns)  +0.013      +0.250       +0.240
Synthesized cells        46,411      46,810       46,810
Placed utilization       57.6%       58.6%        58.6%
======================== =========== ============ =========== ============

The six endpoints left lie in the tap slices' accumulator update, from
accumulator bit 0 through the 33-bit add and saturation into the coefficient
copies (worst -0.043 ns). Hold at the fast corner is -0.266 ns on 419 endpoints
with ideal clocks and is left to the clock tree stage. The bench passes on the
changed RTL.
