Step sizes of the LMS engine
============================

We ran the reference model to find the largest stable steps MU_W and MU_L (the smallest shifts) and
to see how far the defaults (MU_W = 8, MU_L = 6) get in one sweep. Everything here is from the
model, with the engine schedule of the specification. No RTL was involved.

Setup
-----

The channel is the synthetic test channel of the case generator (model/make_cases.py). It carries
PAM4 symbols with a level-dependent distortion of the current and nine previous symbols. The
distortion has taps 24, 40, -20, 12, -8, 5, -3, 2, -1, 1 in soft-value units and the level shape
-0.75, -0.5, 0.125, 1.0, so both the weights and the table have to move away from their reset
values. Estimate noise is about 9.8 soft-value units rms. Thresholds and target levels are at their
defaults.

Every run starts from the reset coefficients and sweeps a fresh 128-row capture several times. After
each sweep we apply the coefficients to a fixed evaluation block of 3,000 symbols and take the mean
square of ``y`` against the transmitted level. Three snapshot seeds are run at each point, and the
table gives the worst of them. A point counts as diverged when an accumulator saturates or the mean
square exceeds that without correction. The reference figures at K = 9 are 31.39 dB without
correction and 20.29 dB with the channel's own coefficients (w = h, L = shape).

Commands, each on 8 processes:

- ``python3 model/step_study.py --taps 7 9 11`` (the grid below, four sweeps, about 90 s)
- ``python3 model/step_study.py --taps 7 9 11 --sweeps 16 --steps 3:0 4:0 8:6 8:2 2:6`` (20 s)
- ``python3 model/step_study.py --ideal --taps 7 9 11`` (under 1 s)

Results at K = 9
----------------

Excess is the mean square above that with the channel's own coefficients.

=====  =====  ===============  ===============  ================  ==========
MU_W   MU_L   sweep 1 excess   sweep 4 excess   sweep 16 excess   verdict
=====  =====  ===============  ===============  ================  ==========
1      6      31.5 dB          28.7 dB          -                 diverged
2      0      35.3 dB          35.2 dB          -                 diverged
2      6      28.5 dB          31.6 dB          30.4 dB           diverged
3      0      1.76 dB          1.54 dB          3.50 dB           stable
3      6      3.47 dB          1.76 dB          -                 stable
4      0      0.80 dB          0.60 dB          0.81 dB           stable
8      0      0.22 dB          0.29 dB          -                 stable
8      2      0.22 dB          0.17 dB          0.22 dB           stable
8      4      0.85 dB          0.21 dB          -                 stable
8      6      1.78 dB          0.51 dB          0.27 dB           stable
8      8      2.19 dB          1.80 dB          -                 stable
8      12     2.46 dB          2.54 dB          -                 stable
=====  =====  ===============  ===============  ================  ==========

K = 7 and K = 11 give the same verdicts at every point of the grid. At the stable points their excess
after four sweeps is within 0.6 dB of the figures above. After one sweep it is within 2.3 dB, the
largest difference being K = 11 at MU_W = 3, MU_L = 6.

Weights. MU_W = 3 is the largest stable weight step at every MU_L and every K. MU_W = 2 diverges at
every MU_L. At MU_W = 3 the loop stays bounded for 16 sweeps (about 51,000 updates) but is noisy. It
ends 2.1 to 3.5 dB above the channel's own coefficients, and single sweeps leave a mean square of up
to 29.1 dB at K = 11. MU_W = 4 ends 0.6 to 1.1 dB above.

The specification's derivation puts the bound at mu * lambda < 0.209 per mode and keeps MU_W = 2
(0.14) inside it. That bound holds for the mean of the weights only. The fluctuation of the regressor
makes the loop with seven missing updates unstable one step earlier. An idealized delayed LMS
(real-valued, Gaussian noise, no decisions, ``--ideal``) shows the same: at mu = 0.25 it diverges
with seven updates of delay for K = 7, 9 and 11, and is stable without delay.

======  ======  ========  =========
K       MU_W    delay 7   no delay
======  ======  ========  =========
9       1       diverged  diverged
9       2       diverged  303
9       3       216       153
======  ======  ========  =========

Table. Every MU_L from 0 to 12 is stable at MU_W = 8, and MU_L = 0 is stable with MU_W = 3 and 4.
The weight sums of this channel have a correlation matrix with eigenvalues of about 700 (a quarter
of the sum of the squared taps), so mu * lambda is 0.011 at MU_L = 0, far inside the bound. The
specification's figure for the table does not follow from its own numbers. 331,776 times 2^-19 is
0.63, not 0.04. MU_L >= 5 keeps that worst case at 0.16, and 0.04 needs MU_L >= 7.

Largest stable steps. On the test channel these are MU_W = 3 and MU_L = 0, for K = 7 to 11. The
case adapt_max_step uses them.

Defaults. With MU_W = 8 the weights settle in about 460 updates. The table's time constant at
MU_L = 6 is about 6,000 updates on this channel, longer than the 3,192 updates of a sweep. After one
sweep the mean square is 22.07 dB, which is 9.3 of the 11.1 dB that the channel allows and 1.8 dB
short of the channel's own coefficients. It comes within about 0.5 dB by the fourth sweep. So the
defaults converge the weights within one sweep but not the table. With MU_L = 2 the first sweep ends
0.22 dB above the channel's own coefficients.

Not checked
-----------

Only the one test channel was run, with independent equiprobable symbols and default thresholds.
Tracking of a changing channel was not run. The step shift is a floor, so an update with a
negative gradient product moves its accumulator by at least one LSB, even at a shift of 31. We did
not measure this bias beyond its share in the MU_L = 8 to 12 rows.
