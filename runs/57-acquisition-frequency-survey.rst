Frequency survey of the acquisition over whole bands
====================================================

``OMP_NUM_THREADS=1 python3 model/gen_cases.py --band-survey --threads 14``
in the work tree of commit 24f1941 (the survey's generator). 18.2 minutes.

What it decided
---------------

The specification's tolerance table (section "Acquisition", paragraph
"Tolerances") gave 16, 24 and 48 of 1/8192 cycles per sample as limits for
every burst with b - s in the searched range and R of at least 4, with a
survey column of 13, 16 and 30. That survey placed bursts at seven
frequencies only, three of them in the band -448 .. 384 (-211, 0 and 262).
Over each whole band the limits do not hold in noise: at R = 4 a burst in
that band is off by 56, two bursts get a start more than a frame off, and
with starts within a frame 5 of 3,601 bursts exceed 16. Without noise every
burst is found with s' = b and the errors stay within 4, 15 and 39.

The table now gives those noiseless figures as its limits and the survey's
largest errors in noise as what they are, with the number of bursts and
the levels (specification, section "Acquisition", paragraph "Tolerances").
The RTL, the constraints, the layouts and the bench's bounds on its
vectors (16, 24 and 48) stay as they are; the bench's vectors meet those
bounds in their own noise, and ``make cases-check`` passes after the
generator's change.

The set in every channel was added after a check outside the generator
(not committed) placed 60 noiseless bursts in each of the 32 channels and
found that the channel moves the error by up to 3 through rounding. A first
run with channel 0 alone, and other seeds for the noiseless bursts, gave the
same figures in noise, noiseless figures within 1 of these at each level
and the same largest noiseless errors over all levels (4, 15 and 39). The
survey with every channel ran twice: the second time, with the generator
as committed, it added the lines on starts more than a frame off and
otherwise gave the same output.

Output
------

::

    frequency survey: lone bursts of 24 symbols, Lp = 16, b = 40 .. 43, both preambles
    noiseless: every f of -544 .. 480, channel 0 at each level and every channel at R = 12
    noise: every 8th f of -544 .. 480, 6 seeds, channel 0
    set, R, sigma: bursts, found in the searched range, s' - b; then by band: bursts, largest |error| (at f), errors over 16
      noiseless, ch 0        4 100.0:   8200,   8200, +0 .. +0; -448 .. 384: 6664, 4 (-403), 0; -512 .. 448: 7688, 15 (-512), 0; -544 .. 480: 8200, 39 (-544), 479
      noiseless, ch 0        6 100.0:   8200,   8200, +0 .. +0; -448 .. 384: 6664, 3 (-436), 0; -512 .. 448: 7688, 15 (-512), 0; -544 .. 480: 8200, 39 (-544), 478
      noiseless, ch 0       12 100.0:   8200,   8200, +0 .. +0; -448 .. 384: 6664, 3 (-431), 0; -512 .. 448: 7688, 15 (-512), 0; -544 .. 480: 8200, 39 (-544), 480
      noiseless, ch 0      100 100.0:   8200,   8200, +0 .. +0; -448 .. 384: 6664, 3 (-437), 0; -512 .. 448: 7688, 15 (-512), 0; -544 .. 480: 8200, 39 (-544), 481
      noiseless, ch 0     1000  50.0:   8200,   8200, +0 .. +0; -448 .. 384: 6664, 3 (-437), 0; -512 .. 448: 7688, 15 (-512), 0; -544 .. 480: 8200, 38 (-544), 480
      noiseless, ch 0    20000  50.0:   8200,   8200, +0 .. +0; -448 .. 384: 6664, 3 (-429), 0; -512 .. 448: 7688, 15 (-512), 0; -544 .. 480: 8200, 39 (480), 479
      noiseless, ch 0      all      :  49200,  49200, +0 .. +0; -448 .. 384: 39984, 4 (-403), 0; -512 .. 448: 46128, 15 (-512), 0; -544 .. 480: 49200, 39 (-544), 2877
      noiseless, ch 0-31    12 100.0: 262400, 262400, +0 .. +0; -448 .. 384: 213248, 3 (-431), 0; -512 .. 448: 246016, 15 (-512), 0; -544 .. 480: 262400, 39 (-544), 15349
      noiseless, all       all      : 303400, 303400, +0 .. +0; -448 .. 384: 246568, 4 (-403), 0; -512 .. 448: 284456, 15 (-512), 0; -544 .. 480: 303400, 39 (-544), 17746
      noise, ch 0            4 100.0:   6192,   4446, -1 .. +16; -448 .. 384: 3601, 56 (120), 5; -512 .. 448: 4165, 61 (-464), 16; -544 .. 480: 4446, 61 (-464), 295
                                      start more than a frame off (f, s' - b, error): (-464, +16, +61), (120, +12, +56); largest errors by band of the others: 21, 21, 43
      noise, ch 0            6 100.0:   6192,   5966, -1 .. +1; -448 .. 384: 4859, 16 (-216), 0; -512 .. 448: 5603, 20 (-512), 17; -544 .. 480: 5966, 41 (-544), 380
      noise, ch 0           12 100.0:   6192,   6192, +0 .. +1; -448 .. 384: 5040, 12 (48), 0; -512 .. 448: 5808, 17 (-512), 5; -544 .. 480: 6192, 41 (480), 389
      noise, ch 0          100 100.0:   6192,   6192, +0 .. +0; -448 .. 384: 5040, 6 (-88), 0; -512 .. 448: 5808, 16 (-512), 0; -544 .. 480: 6192, 39 (-544), 384
      noise, ch 0         1000  50.0:   6192,   6181, +0 .. +0; -448 .. 384: 5030, 4 (-432), 0; -512 .. 448: 5797, 15 (-512), 0; -544 .. 480: 6181, 39 (-544), 384
      noise, ch 0        20000  50.0:   6192,   6185, +0 .. +0; -448 .. 384: 5034, 3 (-432), 0; -512 .. 448: 5801, 15 (-512), 0; -544 .. 480: 6185, 39 (-544), 384
      noise, ch 0          all      :  37152,  35162, -1 .. +16; -448 .. 384: 28604, 56 (120), 5; -512 .. 448: 32982, 61 (-464), 38; -544 .. 480: 35162, 61 (-464), 2216
                                      start more than a frame off (f, s' - b, error): (-464, +16, +61), (120, +12, +56); largest errors by band of the others: 21, 21, 43

"errors over 16" counts the bursts of a band whose error exceeds 16; it
means something for the band -448 .. 384 only. The noiseless sets find
every burst in the searched range, so the start condition of the limits
holds for all 303,400.

The comment on the first line of ``rtl/brx.sv``
-----------------------------------------------

The same commit range corrects the lane counts that the first comment of
``rtl/brx.sv`` and the README gave (2 to 4) to the two that elaborate (2
or 3). ``make synth`` of ``brx`` with the corrected comment, in a build
folder of its own, wrote a netlist whose sha256 (a7342d01...) equals that
of the work tree's synthesis of release 1.4's RTL.
