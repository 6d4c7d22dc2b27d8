922659a5b758ba29bf8a9f1e846ce1ee01e04f5a2f1e1a8ba21b1cf76894bb3f  6_final.odb
