delete w:mutant.slot_valid %ci1 c:* %i
connect -set mutant.slot_valid original.slot_valid
delete w:mutant.slot_mode %ci1 c:* %i
connect -set mutant.slot_mode original.slot_mode
delete w:mutant.slot_bits %ci1 c:* %i
connect -set mutant.slot_bits original.slot_bits
delete w:mutant.slot_index %ci1 c:* %i
connect -set mutant.slot_index original.slot_index
delete w:mutant.slot_frame %ci1 c:* %i
connect -set mutant.slot_frame original.slot_frame
delete w:mutant.slot_bank %ci1 c:* %i
connect -set mutant.slot_bank original.slot_bank
delete w:mutant.slot_count %ci1 c:* %i
connect -set mutant.slot_count original.slot_count
delete w:mutant.slot_colours %ci1 c:* %i
connect -set mutant.slot_colours original.slot_colours
delete w:mutant.slot_strip_slot %ci1 c:* %i
connect -set mutant.slot_strip_slot original.slot_strip_slot
delete w:mutant.slot_parity %ci1 c:* %i
connect -set mutant.slot_parity original.slot_parity
delete w:mutant.slot_posted %ci1 c:* %i
connect -set mutant.slot_posted original.slot_posted
delete w:mutant.slot_fetched %ci1 c:* %i
connect -set mutant.slot_fetched original.slot_fetched
delete w:mutant.slot_words %ci1 c:* %i
connect -set mutant.slot_words original.slot_words
delete w:mutant.slot_group %ci1 c:* %i
connect -set mutant.slot_group original.slot_group
delete w:mutant.queue_fetched %ci1 c:* %i
connect -set mutant.queue_fetched original.queue_fetched
delete w:mutant.fifo_words %ci1 c:* %i
connect -set mutant.fifo_words original.fifo_words
delete w:mutant.fifo_count %ci1 c:* %i
connect -set mutant.fifo_count original.fifo_count
delete w:mutant.fifo_used %ci1 c:* %i
connect -set mutant.fifo_used original.fifo_used
delete w:mutant.predicted_valid %ci1 c:* %i
connect -set mutant.predicted_valid original.predicted_valid
delete w:mutant.predicted_first_group %ci1 c:* %i
connect -set mutant.predicted_first_group original.predicted_first_group
delete w:mutant.predicted_last_group %ci1 c:* %i
connect -set mutant.predicted_last_group original.predicted_last_group
delete w:mutant.u_predictor.line_half0 %ci1 c:* %i
connect -set mutant.u_predictor.line_half0 original.u_predictor.line_half0
delete w:mutant.u_predictor.line_half1 %ci1 c:* %i
connect -set mutant.u_predictor.line_half1 original.u_predictor.line_half1
delete w:mutant.u_predictor.corner %ci1 c:* %i
connect -set mutant.u_predictor.corner original.u_predictor.corner
delete w:mutant.u_rice_parameter.partial_sums %ci1 c:* %i
connect -set mutant.u_rice_parameter.partial_sums original.u_rice_parameter.partial_sums
delete w:mutant.u_rice_parameter.current %ci1 c:* %i
connect -set mutant.u_rice_parameter.current original.u_rice_parameter.current
delete w:mutant.u_rice_parameter.following %ci1 c:* %i
connect -set mutant.u_rice_parameter.following original.u_rice_parameter.following
delete w:mutant.header_step %ci1 c:* %i
connect -set mutant.header_step original.header_step
delete w:mutant.threshold_1 %ci1 c:* %i
connect -set mutant.threshold_1 original.threshold_1
delete w:mutant.threshold_3 %ci1 c:* %i
connect -set mutant.threshold_3 original.threshold_3
delete w:mutant.threshold_5 %ci1 c:* %i
connect -set mutant.threshold_5 original.threshold_5
delete w:mutant.code_valid %ci1 c:* %i
connect -set mutant.code_valid original.code_valid
delete w:mutant.code_last %ci1 c:* %i
connect -set mutant.code_last original.code_last
delete w:mutant.u_bit_packer.quad_valid %ci1 c:* %i
connect -set mutant.u_bit_packer.quad_valid original.u_bit_packer.quad_valid
delete w:mutant.u_bit_packer.quad_last %ci1 c:* %i
connect -set mutant.u_bit_packer.quad_last original.u_bit_packer.quad_last
delete w:mutant.u_bit_packer.chunk_valid %ci1 c:* %i
connect -set mutant.u_bit_packer.chunk_valid original.u_bit_packer.chunk_valid
delete w:mutant.u_bit_packer.chunk_last %ci1 c:* %i
connect -set mutant.u_bit_packer.chunk_last original.u_bit_packer.chunk_last
delete w:mutant.u_bit_packer.buffer %ci1 c:* %i
connect -set mutant.u_bit_packer.buffer original.u_bit_packer.buffer
delete w:mutant.u_bit_packer.fill %ci1 c:* %i
connect -set mutant.u_bit_packer.fill original.u_bit_packer.fill
delete w:mutant.u_bit_packer.closing %ci1 c:* %i
connect -set mutant.u_bit_packer.closing original.u_bit_packer.closing
delete w:mutant.out_valid %ci1 c:* %i
connect -set mutant.out_valid original.out_valid
delete w:mutant.out_accepted %ci1 c:* %i
connect -set mutant.out_accepted original.out_accepted
delete w:mutant.tile_index %ci1 c:* %i
connect -set mutant.tile_index original.tile_index
delete w:mutant.tile_mode %ci1 c:* %i
connect -set mutant.tile_mode original.tile_mode
delete w:mutant.tile_bits %ci1 c:* %i
connect -set mutant.tile_bits original.tile_bits
delete w:mutant.tile_frame %ci1 c:* %i
connect -set mutant.tile_frame original.tile_frame
delete w:mutant.tile_done_slot %ci1 c:* %i
connect -set mutant.tile_done_slot original.tile_done_slot
