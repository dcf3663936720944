copy                               runs               reason
table_write_without_return_1.4     all                table write gate without the return term, caught by the gate's assertion
group_without_flush_1.4            all                beat-group gate without the flush term, caught by its assertion
group_without_flush_assertion_1.4  freset,resets_min  beat-group gate without the flush term and without its assertion, caught by the flush rounds
