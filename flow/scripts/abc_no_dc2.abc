strash; &get -n; &fraig -x; &put; scorr; dretime; strash; &get -n; &dch -f; &nf -D {D}; &put; buffer; upsize -D {D}; dnsize -D {D}; stime -p
