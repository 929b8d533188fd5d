    assert (plane_valid[0] == plane_valid[1]);
    if (plane_valid[0]) begin
      assert (transport_ok);
    end
    if (transport_ok) begin
      assert (width[0] == width[1] && justify[0] == justify[1] && tag[0] == tag[1]
              && trap_window[0] == trap_window[1] && trap_threshold[0] == trap_threshold[1]);
    end
    assert (u_plane_reference.u_tone.out_valid == u_plane_mutant.u_tone.out_valid);
    if (u_plane_reference.u_tone.out_valid) begin
      assert (out_ok);
    end
    if (out_ok) begin
      assert (u_plane_reference.u_tone.width == u_plane_mutant.u_tone.width);
      assert (u_plane_reference.u_tone.justify == u_plane_mutant.u_tone.justify);
      assert (u_plane_reference.u_tone.out_tag == u_plane_mutant.u_tone.out_tag);
      assert (u_plane_reference.u_tone.out_window == u_plane_mutant.u_tone.out_window);
      assert (u_plane_reference.u_tone.out_threshold == u_plane_mutant.u_tone.out_threshold);
    end
