# One signal pin of the top's abstract under another name
s/^\(  PIN \)track_out_data\[5\]$/\1track_out_data_5/
s/^\(  END \)track_out_data\[5\]$/\1track_out_data_5/
