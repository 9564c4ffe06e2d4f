# Play transactions back to back under one DRIVE command
#
# Each transaction is a header word (drive words in bits 15:0, id in bits
# 31:16), at least three drive words, and a pad word when the count is even.
# Each becomes one record: a copy of the header and one sample per step.
# WORDS (all drive words), TRANSACTIONS and USER are set by the generator.
#
# The loads run three words ahead of the stores, across transactions too:
# a step needs three loaded words while more are owed, so the last samples
# of a transaction can only be stored once the next one has been read.

        BFM     DRIVE, WORDS, capture=step

        # first header and three words ahead
        LDQ     d0
        ANDI    d1, d0, 0xFFFF
        LDQ     drive
        LDQ     drive
        LDQ     drive
        STD     d0

        LOOP    c1, next_end, TRANSACTIONS - 1
        ADDI    d2, d1, -3
        LOOP    c0, body_end, d2
        LDQ     drive
body_end:
        STS

        # skip the pad word of an even count
        ANDI    d2, d1, 1
        BR      nez, d2, no_pad
        LDQ     d3
no_pad:

        # next header and its first three words, then close this record
        LDQ     d0
        ANDI    d1, d0, 0xFFFF
        LDQ     drive
        LDQ     drive
        LDQ     drive
        STS
        STS
        STS
        END     USER
next_end:
        STD     d0

        # last transaction
        ADDI    d2, d1, -3
        LOOP    c0, last_end, d2
        LDQ     drive
last_end:
        STS
        STS
        STS
        STS
        END     USER
        HALT
