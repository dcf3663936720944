copy                                      runs                                                        reason
write_mask_whole_row_1.5                  all                                                         waiter write through the whole row, which overwrites the other half's waiter
half_select_from_next_address_1.5         returns,rreset,window,workload                              half select registered in every cycle, so a stalled read takes the next address's half
walker_uses_colliding_read_1.5            smoke,collide,missfull,window,returns,mreset,rreset,workload  walker keeps a read that met a write to its row, caught by the release assertion
write_gate_without_bank_grant_1.5         all                                                         waiter write clock gate without bank 1's grant, caught by the gate's assertion
