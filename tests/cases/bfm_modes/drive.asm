# DRIVE without capture, then DRIVE captured at every beat
#
# The transaction is a header and 24 words. The header is stored last.

        BFM     DRIVE, 8
        BFM     DRIVE, 16, capture=beat
        LDQ     d0

        # words of the first command need no store
        LOOP    c0, quiet_end, 8
quiet_end:
        LDQ     drive

        # three words ahead of the samples
        LDQ     drive
        LDQ     drive
        LDQ     drive
        LOOP    c1, play_end, 13
        LDQ     drive
play_end:
        STS

        STS
        STS
        STS
        STD     d0
        END     0x0500
        HALT
