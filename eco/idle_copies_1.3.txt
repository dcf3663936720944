copy                      expect reason
idle_release_1_0_1.3      fail   release 1.3's RTL without release 1.1's idle change: no idle bit or idle logic, and ID revision 1
idle_bit_8_1.3            fail   idle read on STATUS bit 8, the first unused bit since miss_held took bit 7, in place of bit 6
idle_index_count_1.3      fail   idle also gated by INDEX_COUNT = 0
