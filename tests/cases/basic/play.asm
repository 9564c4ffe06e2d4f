# Play one transaction with a capture on every step
#
# Queue word 0 of the transaction is its header: drive words in bits 15:0
# and the transaction id in bits 31:16. WORDS and ID are set by the
# generator from the transaction it sends.
#
# The loads run three words ahead of the stores, because a step needs
# three loaded words before the stall flag lets it through.

        BFM     DRIVE, WORDS, capture=step

        # read the header and prefetch three words
        LDQ     d0
        ANDI    d1, d0, 0xFFFF
        LDQ     drive
        LDQ     drive
        LDQ     drive
        STD     d0

        # play the rest, storing each sample three steps behind
        ADDI    d2, d1, -3
        LOOP    c0, play_end, d2
        LDQ     drive
play_end:
        STS

        # drain the last three samples
        STS
        STS
        STS
        END     ID
        HALT
