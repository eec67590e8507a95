# Register groups of more than four held bits that stay on their enable multiplexers, with the reason
u_input.beat_count_q advances with every beat, so its gate would stay open through a spectrum
u_sequencer.lead_q advances in every cycle while a point runs
u_sequencer.stream_word_q loads in at least one cycle of four while a point runs, which leaves little to stop on seven flops
u_line_stats.point_count_q loads on the accepted handshake, so it is a port register of m_axis_tready and keeps the ungated clock of the other result-port registers
u_line_stats.valid_count_q loads on the accepted handshake, so it is a port register of m_axis_tready and keeps the ungated clock of the other result-port registers
