======================================
M1: guard bits of the internal word
======================================

The reference model's accuracy test (model/test_model.py) was first run with a 20-bit internal
word, 2 guard bits below the factor LSB. It compares R^H R with the exactly forgotten covariance
of the same integer snapshots over 300 snapshots at 6,000 snapshot LSB rms a part.

Cause. Once Y reaches -1 in the late stages of a vectoring, (Y >>> s) stays -1 and every remaining
micro-rotation adds one internal LSB to X. That is about one factor LSB an update on the diagonal,
and the forgetting loop multiplies it by about 2^k. Traces showed the pattern (172, -1),
(173, -1), (174, -1).

Fix. The internal word was widened to 22 bits with 4 guard bits, and the array input became
raw >>> 2. The shifts still truncate, as the requirements state.

The figures before and after are listed in the table below (worst of 14 seeds).

=======================================  ===========  ===========
Figure                                   20-bit       22-bit
=======================================  ===========  ===========
R^H R error, k = 4                       0.046        0.0126
R^H R error, k = 10                      0.097        0.0224
R^H R error at 1,000 LSB rms, k = 10     0.88         0.127
Steady diagonal, full scale, k = 10      16,079       16,141
Zero-input floor, k = 10 (factor LSB)    1,860        761
=======================================  ===========  ===========

Not covered: the error at low level grows with the number of snapshots (0.40 after 2,000
snapshots at 1,000 LSB rms, k = 10). The 16-bit entry itself stops the decay of a diagonal below
about 640 factor LSB at k = 10.
