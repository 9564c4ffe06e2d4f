# Sustained workload: one crossbar request per core cycle on every channel
#
# Each frame plays 35 steps. At the minimum spacing of 2 core cycles
# these take 70 cycles, and the frame body is 70 instructions that each
# issue one request, so the channel offers a request in every cycle:
#
#   35 drive loads     15 LDQ of transaction words and 20 pattern reads
#    1 header load     LDQ into d0
#   18 pattern reads   into d0, d1 and d2
#   16 record writes   15 stores and the header that END writes
#
# Host rates per channel, with one frame each way per 70 core cycles:
#
#   ingress  one transaction of 16 words (header and 15 drive words)
#            16 / 70 = 0.229 words per core cycle
#   egress   one record of 16 words (header and 15 stores, no padding)
#            16 / 70 = 0.229 words per core cycle
#
# A host port carries one 128-bit beat per host cycle, 400 MHz x 2 words /
# 850 MHz = 0.941 words per core cycle, or 0.235 for each of four channels.
# Four channels take and give 64 / 70 = 0.914 words per core cycle each
# way, so both ports run at 97.1% of their peak, and the rest leaves room
# for bank conflicts. The queue and response rings (256 words each) absorb
# short delays on either side.
#
# Every store comes at least 14 instructions after the last load of its
# register, so a load that bank conflicts hold up for a few cycles does not
# make the store wait. d1, d2 and d0 take turns: each stores its value once
# or twice and then loads the next one, so no register has more than three
# loads outstanding. d0 takes the transaction header first, so every
# record holds it.
#
# Pattern reads go to the first 32 words of the channel's own response
# ring, at offsets that step by 13 to spread them over the banks. The
# channel writes these words first as a table record, and after that only
# its own records overwrite them, in program order, so every word that a
# pattern read returns is known. d3 holds the ring base.
#
# FRAMES and RBASE are set by the generator (RBASE = 512c + 256).

        BFM     DRIVE, 35 * FRAMES
        ANDI    d3, d3, 0
        ORI     d3, d3, RBASE

        # write the pattern table as a record of 31 words
        ANDI    d1, d1, 0
        INSI    d1, d1, 0x7000 + CHANNEL
        INSI    d1, d1, 0x5A5A
        LOOP    c0, table_end, 31
        STD     d1
table_end:
        ADDI    d1, d1, 0x0321
        END     0x7000 + CHANNEL
        ANDI    d2, d2, 0

        # one transaction and one record per frame
        LOOP    c1, frame_end, FRAMES
        LDA     drive, d3, 0
        LDQ     d0
        LDQ     drive
        STD     d1
        LDA     drive, d3, 13
        LDA     d1, d3, 26
        LDQ     drive
        LDA     d1, d3, 7
        LDA     drive, d3, 20
        STD     d2
        LDQ     drive
        LDA     d2, d3, 1
        LDA     drive, d3, 14
        LDA     d2, d3, 27
        LDA     drive, d3, 8
        STD     d0
        LDQ     drive
        LDA     d0, d3, 21
        LDA     drive, d3, 2
        LDA     d0, d3, 15
        LDQ     drive
        LDA     d0, d3, 28
        LDA     drive, d3, 9
        STD     d1
        LDQ     drive
        STD     d1
        LDA     drive, d3, 22
        LDA     d1, d3, 3
        LDA     drive, d3, 16
        LDA     d1, d3, 29
        LDQ     drive
        STD     d2
        LDA     drive, d3, 10
        STD     d2
        LDQ     drive
        LDA     d2, d3, 23
        LDA     drive, d3, 4
        LDA     d2, d3, 17
        LDQ     drive
        STD     d0
        LDA     drive, d3, 30
        STD     d0
        LDA     drive, d3, 11
        LDA     d0, d3, 24
        LDQ     drive
        LDA     d0, d3, 5
        LDA     drive, d3, 18
        LDA     d0, d3, 31
        LDQ     drive
        STD     d1
        LDA     drive, d3, 12
        STD     d1
        LDQ     drive
        LDA     d1, d3, 25
        LDA     drive, d3, 6
        LDA     d1, d3, 19
        LDA     drive, d3, 0
        STD     d2
        LDQ     drive
        STD     d2
        LDA     drive, d3, 13
        LDA     d2, d3, 26
        LDQ     drive
        LDA     d2, d3, 7
        LDA     drive, d3, 20
        STD     d0
        LDQ     drive
        STD     d0
        LDA     drive, d3, 1
frame_end:
        END     0x7100 + CHANNEL
        HALT
