    assert (u_reference.newest_output == u_mutant.newest_output);
    assert (u_reference.newest_odd_line == u_mutant.newest_odd_line);
    assert (u_reference.g_slot[0].slot_byte == u_mutant.g_slot[0].slot_byte);
    assert (u_reference.g_slot[1].slot_byte == u_mutant.g_slot[1].slot_byte);
    assert (u_reference.g_slot[2].slot_byte == u_mutant.g_slot[2].slot_byte);
