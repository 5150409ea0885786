from .derivative import derive, sigmoid_index, standard_table, table_entry
from .job import Job, run, stream_words
