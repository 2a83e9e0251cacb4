// Ring invariants for the bank-0 write-enable survivor, asserted on the
// golden side of the miter beside the comparison, so that induction can
// close. {g:name} and {m:name} stand for the two sides' copies of an
// exposed signal. The watched word differs between the sides only while its
// ring slot lies outside the unread window or its rewrite is on the way, and
// a read of it is never under way while they differ.
      assert ((({g:u_reader.write_pointer} - {g:u_reader.read_pointer}) & 10'h3ff)
              == (({g:u_reader.unread} + {g:u_reader.slot_valid}) & 10'h3ff));
      assert ({g:u_reader.unread} + {g:u_reader.slot_valid} <= 11'd1024);
      assert ({g:u_reader.unread_any} == ({g:u_reader.unread} != 11'd0));
      assert (!{g:u_reader.slot_valid} || {g:u_reader.slot_addr} == {g:u_reader.write_pointer} - 10'd1);
      assert ({g:u_reader.stage_free} + {g:u_reader.unread} + {g:u_reader.slot_valid} + {g:u_reader.beat_valid} == 12'd1024);
      assert ({g:u_reader.ring_full} == ({g:u_reader.stage_free} == 11'd0));
      assert (!{g:u_reader.take_beats} || !{g:u_reader.ring_full});
      if ({g:u_staging.u_bank0.u_macro.picked}
          && {g:u_staging.u_bank0.u_macro.watch_word_q} != {m:u_staging.u_bank0.u_macro.watch_word_q})
        assert (((({g:u_staging.u_bank0.u_macro.watch_addr_q} << 2) - {g:u_reader.read_pointer}) & 10'h3ff) >= {g:u_reader.unread}
                || ({g:u_staging.u_bank0.ce_q} && {g:u_staging.u_bank0.we_q}
                    && {g:u_staging.u_bank0.addr_q} == {g:u_staging.u_bank0.u_macro.watch_addr_q}));
      if ({g:u_staging.u_bank0.ce_q} && !{g:u_staging.u_bank0.we_q}
          && {g:u_staging.u_bank0.addr_q} == {g:u_staging.u_bank0.u_macro.watch_addr_q})
        assert ({g:u_staging.u_bank0.u_macro.watch_word_q} == {m:u_staging.u_bank0.u_macro.watch_word_q});
