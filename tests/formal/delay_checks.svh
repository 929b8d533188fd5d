    assert (u_plane_mutant.u_classify.valid_1 == valid_1);
    assert (u_plane_mutant.u_classify.valid_2 == valid_2);
    assert (u_plane_mutant.tag_valid == tag_valid);
    assert (delay_stage[0][0][0] == valid_1 && delay_stage[0][1][0] == valid_2 && delay_stage[0][2][0] == tag_valid);
