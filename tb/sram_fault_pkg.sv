package sram_fault_pkg;

  // Every SRAM model enrolls its hierarchical name at time zero. One of them
  // at a time can hold a stuck bit, which shows on every read of its word.
  string names [$];
  int    faulty = -1;
  int    address = 0;
  int    position = 0;
  bit    value = 0;

  function automatic int enroll(string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Sticks one bit of one word in the model whose name holds part, and
  // returns how many names hold it. Nothing is stuck unless exactly one does.
  function automatic int stick(string part, int word, int bit_index, bit level);
    int count = 0;
    int found = -1;
    foreach (names[i])
      if (contains(names[i], part)) begin
        count++;
        found = i;
      end
    faulty = count == 1 ? found : -1;
    address = word;
    position = bit_index;
    value = level;
    return count;
  endfunction

  function automatic void release_all();
    faulty = -1;
  endfunction

  function automatic string faulty_name();
    return faulty >= 0 ? names[faulty] : "none";
  endfunction

endpackage
