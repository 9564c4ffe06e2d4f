# A 70-word response into a 64-word ring
#
# The register writes set this channel's RSIZE to 64, so a record is at
# most 32 words and the response leaves as parts of 30, 30 and 10 words.

        ANDI    d1, d1, 0
        ORI     d1, d1, 0x4400
        LOOP    c0, store_end, 70
        STD     d1
store_end:
        ADDI    d1, d1, 1
        END     0x0440
        HALT
