# A transaction of two drive words
#
# The command owes only two words, so the stall flag falls once both are
# loaded and both steps are played. The transaction is a header, the two
# words and a pad word.

        BFM     DRIVE, 2, capture=step
        LDQ     d0
        LDQ     drive
        LDQ     drive
        LDQ     d3
        STD     d0
        STS
        STS
        END     ID
        HALT
