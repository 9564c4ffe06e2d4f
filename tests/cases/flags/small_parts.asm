# Long responses in a 32-word ring
#
# The register writes set this channel's RSIZE to 32, so a record is at
# most 16 words, 14 of them stored. Each response has 40 stores, with 0, 1
# and 2 other instructions between consecutive stores, and leaves as parts
# of 14, 14 and 12 words.

        ANDI    d1, d1, 0
        ORI     d1, d1, 0xAA00
        LOOP    c0, packed_end, 40
packed_end:
        STD     d1
        END     0x0AA0

        LOOP    c0, spaced_end, 40
        STD     d1
spaced_end:
        ADDI    d1, d1, 1
        END     0x0AA1

        LOOP    c0, sparse_end, 40
        STD     d1
        ADDI    d1, d1, 1
sparse_end:
        ADDI    d1, d1, 2
        END     0x0AA2
        HALT
