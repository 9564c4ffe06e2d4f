# Captured samples in records of four, and a last record of three

        BFM     DRIVE, 15, capture=step
        ANDI    d1, d1, 0
        ORI     d1, d1, 0x2200

        # three words ahead of the samples
        DRV     d1
        ADDI    d1, d1, 1
        DRV     d1
        ADDI    d1, d1, 1
        DRV     d1

        LOOP    c1, record_end, 3
        LOOP    c0, store_end, 4
        ADDI    d1, d1, 1
        DRV     d1
store_end:
        STS
record_end:
        END     0x0220

        STS
        STS
        STS
        END     0x0221
        HALT
