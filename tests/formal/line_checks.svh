    assert (line_beats >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2) && line_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2));
    if (line_open || u_input.state == STATE_BORDER_FIRST) begin
      assert (u_input.own_beats >= BEAT_INDEX_BITS'(MIN_LINE_PIXELS / 2)
              && u_input.own_beats <= BEAT_INDEX_BITS'(MAX_LINE_PIXELS / 2));
      assert (u_input.position_last == line_last);
    end
