# Loads in consecutive cycles that run into the published queue tail
#
# The host sends one beat of two words at a time, more slowly than the
# channel reads them, so the third load of a round often finds the queue
# empty in the cycle after the second has claimed the last word.

        LOOP    c1, round_end, 10
        LDQ     d0
        LDQ     d1
        LDQ     d2
        STD     d0
        STD     d1
round_end:
        STD     d2
        END     0x0990
        HALT
